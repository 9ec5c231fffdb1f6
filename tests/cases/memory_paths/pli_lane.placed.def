VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pli_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55350 152820 ) ;
COMPONENTS 13 ;
    - u_select_n INVx1_ASAP7_75t_L + PLACED ( 20000 30240 ) N ;
    - u_mux0 AO22x1_ASAP7_75t_L + PLACED ( 20000 30510 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 19000 30510 ) FS ;
    - u_mux1_inner AO22x1_ASAP7_75t_L + PLACED ( 21000 30240 ) N ;
    - u_mux1_outer AO22x1_ASAP7_75t_L + PLACED ( 22000 30240 ) N ;
    - u_gate AND2x2_ASAP7_75t_L + PLACED ( 19000 20250 ) N ;
    - u_skip_table.u_macro fakeram_256x64 + FIXED ( 540 19710 ) FN ;
    - u_buf_lo.u_macro fakeregfile_128x64 + FIXED ( 540 63990 ) FN ;
    - u_buf_hi.u_macro fakeregfile_128x64 + FIXED ( 540 99630 ) FN ;
    - u_skip_table.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 19000 19710 ) N ;
    - u_skip_table.rdata_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 19000 19980 ) FS ;
    - u_skip_table.rdata_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 45000 40230 ) N ;
    - u_buf_lo.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 63990 ) N ;
    - u_buf_hi.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 99630 ) N ;
END COMPONENTS
END DESIGN
