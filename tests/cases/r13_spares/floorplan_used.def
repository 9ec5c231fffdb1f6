# Lane placement with spares in use for scripts/check_floorplan.py, derived by hand from
# tests/cases/spares/floorplan_good.def
# The island gains a second tie, an inverter and a NOR2. A change in metal then wires the inverter
# on tie 0 as a constant 1 and the NAND2 as an inverter of fill_data into chain1_q_reg's D, so
# spare_i00_tie_0, spare_i00_inv_x1_0 and spare_i00_nand2_0 are in use and the rest are spares.
# The nets of the island are named as in scan_used.v. The core is nearly empty, so items other
# than the scan chains fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pli_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58914 159300 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1071 BY 1 STEP 54 0 ;
ROW ROW_585 asap7sc7p5t 540 158490 FS DO 1071 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_skip_table.u_macro fakeram_256x64 + FIXED ( 540 23760 ) FN ;
    - u_buf_lo.u_macro fakeregfile_128x64 + FIXED ( 540 69120 ) FN ;
    - u_buf_hi.u_macro fakeregfile_128x64 + FIXED ( 540 105840 ) FN ;
    - chain0_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - chain1_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 32000 30240 ) N ;
    - chain2_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 34000 30240 ) N ;
    - chain3_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 36000 30240 ) N ;
    - chain4_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 38000 30240 ) N ;
    - chain5_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 40000 30240 ) N ;
    - chain6_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 42000 30240 ) N ;
    - chain7_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 44000 30240 ) N ;
    - spare_i00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 40000 60480 ) N ;
    - spare_i00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 40500 60480 ) N ;
    - spare_i00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 45000 60480 ) N ;
    - spare_i00_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 40000 60750 ) FS ;
    - spare_i00_inv_x1_0 INVx1_ASAP7_75t_L + PLACED ( 46000 60480 ) N ;
    - spare_i00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 46500 60480 ) N ;
END COMPONENTS
PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20500 42 ) N ;
    - fill_data + NET fill_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2040 540 ) ( 2040 158760 ) ;
END SPECIALNETS
NETS 23 ;
    - clk ( PIN clk ) ( chain0_q_reg CLK ) ( chain1_q_reg CLK ) ( chain2_q_reg CLK ) ( chain3_q_reg CLK ) ( chain4_q_reg CLK ) ( chain5_q_reg CLK ) ( chain6_q_reg CLK ) ( chain7_q_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_q_reg SE ) ( chain1_q_reg SE ) ( chain2_q_reg SE ) ( chain3_q_reg SE ) ( chain4_q_reg SE ) ( chain5_q_reg SE ) ( chain6_q_reg SE ) ( chain7_q_reg SE ) + USE SIGNAL ;
    - fill_data ( PIN fill_data ) ( chain0_q_reg D ) ( chain2_q_reg D ) ( chain3_q_reg D ) ( chain4_q_reg D ) ( chain5_q_reg D ) ( chain6_q_reg D ) ( chain7_q_reg D ) ( spare_i00_nand2_0 A ) + USE SIGNAL ;
    - spare_i00_tied_0 ( spare_i00_tie_0 L ) ( spare_i00_inv_x1_0 A ) ( spare_i00_nor2_0 A ) ( spare_i00_nor2_0 B ) + USE SIGNAL ;
    - spare_i00_tied_1 ( spare_i00_tie_1 L ) ( spare_i00_sdfh_0 CLK ) ( spare_i00_sdfh_0 D ) ( spare_i00_sdfh_0 SE ) ( spare_i00_sdfh_0 SI ) + USE SIGNAL ;
    - spare_i00_one ( spare_i00_inv_x1_0 Y ) ( spare_i00_nand2_0 B ) + USE SIGNAL ;
    - spare_i00_nand2_0_y ( spare_i00_nand2_0 Y ) ( chain1_q_reg D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_q_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_q_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_q_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_q_reg QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_q_reg SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_q_reg QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_q_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_q_reg QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_q_reg SI ) + USE SIGNAL ;
    - scan_out[4] ( chain4_q_reg QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_q_reg SI ) + USE SIGNAL ;
    - scan_out[5] ( chain5_q_reg QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_q_reg SI ) + USE SIGNAL ;
    - scan_out[6] ( chain6_q_reg QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_q_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( chain7_q_reg QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
