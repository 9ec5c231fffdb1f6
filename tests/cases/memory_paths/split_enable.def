VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pli_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55350 152820 ) ;
COMPONENTS 9 ;
    - u_select_n INVx1_ASAP7_75t_L + PLACED ( 20000 70200 ) N ;
    - u_buf_lo.u_bist_side AND2x2_ASAP7_75t_L + PLACED ( 21000 70200 ) N ;
    - u_buf_lo.u_merge AO21x1_ASAP7_75t_L + PLACED ( 22000 70200 ) N ;
    - u_buf_lo.u_read_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 23000 70200 ) N ;
    - u_skip_table.u_macro fakeram_256x64 + FIXED ( 540 19710 ) FN ;
    - u_buf_lo.u_macro fakeregfile_128x64 + FIXED ( 540 63990 ) FN ;
    - u_buf_hi.u_macro fakeregfile_128x64 + FIXED ( 540 99630 ) FN ;
    - u_buf_lo.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 63990 ) N ;
    - u_buf_hi.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 99630 ) N ;
END COMPONENTS
END DESIGN
