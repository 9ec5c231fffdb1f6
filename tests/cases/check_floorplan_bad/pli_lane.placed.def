# Bad lane placement for scripts/check_floorplan.py
# Faults: the low buffer macro is upright (pins face west), a flop sits inside the skip table's
# keep-out, cmd_valid is on the west edge, fill_valid on the north edge, the chains are not
# stitched and the core is nearly empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pli_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 152820 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 760 BY 1 STEP 54 0 ;
ROW ROW_561 asap7sc7p5t 540 152010 FS DO 760 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_skip.u_macro fakeram_256x64 + FIXED ( 540 19710 ) FN ;
    - u_buf_lo.u_macro fakeregfile_128x64 + FIXED ( 540 63990 ) N ;
    - u_buf_hi.u_macro fakeregfile_128x64 + FIXED ( 540 99630 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 17550 30240 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 40230 ) N ;
END COMPONENTS
PINS 4 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 80000 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 152778 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2040 540 ) ( 2040 152280 ) ;
END SPECIALNETS
NETS 3 ;
    - cmd_valid ( PIN cmd_valid ) ( flop_a D ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
