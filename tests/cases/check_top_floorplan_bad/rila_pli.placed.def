# Hand-written top layout with planted faults, read by scripts/check_top_floorplan.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rila_pli ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 157000 ) ;
ROW row_west asap7sc7p5t 0 2160 N DO 37 BY 1 STEP 54 0 ;
ROW row_over_lane asap7sc7p5t 20034 50220 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane0 pli_lane + FIXED ( 10000 2000 ) N ;
    - u_lane1 pli_lane + FIXED ( 74000 2000 ) N ;
    - u_lane2 pli_lane + FIXED ( 142000 2000 ) N ;
    - u_lane3 pli_lane + FIXED ( 206000 2000 ) N ;
    - u_lane4 pli_lane + FIXED ( 320000 2000 ) FN ;
    - u_lane5 pli_lane + FIXED ( 384000 2000 ) N ;
    - u_lane6 pli_lane + FIXED ( 448000 2000 ) FN ;
    - u_lane7 pli_lane + FIXED ( 512000 2000 ) FN ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 200 ) + PLACED ( 290000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 300000 157000 ) N ;
    - qcmd_valid + NET qcmd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 600000 80000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 100000 157000 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 295000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 80000 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 90000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 200 ) + PLACED ( 291280 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 600000 20000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 140000 ) ( 600000 140000 )
      NEW M5 0 + SHAPE STRIPE ( 12100 20000 ) VIA56
      NEW M5 0 + SHAPE STRIPE ( 12100 140000 ) VIA56 ;
    - VSS ( u_lane0 VSS ) ( u_lane1 VSS ) ( u_lane2 VSS ) ( u_lane3 VSS ) ( u_lane4 VSS )
      ( u_lane5 VSS ) ( u_lane6 VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 600000 30000 )
      NEW M9 1600 + SHAPE STRIPE ( 300000 2000 ) ( 300000 155000 )
      NEW M6 800 + SHAPE STRIPE ( 0 100000 ) ( 600000 100000 ) ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ;
    - res_valid ( PIN res_valid )
      + ROUTED M8 ( 300000 150000 ) ( 310000 150000 ) ;
    - qcmd_valid ( PIN qcmd_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - fill_valid ( PIN fill_valid ) ;
    - ring_clk ( PIN ring_clk ) ;
    - spare_in ( PIN spare_in ) ;
    - rst_n ( PIN rst_n ) ;
END NETS
END DESIGN
