VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pli_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59400 152820 ) ;
COMPONENTS 25 ;
    - u_select_n INVx1_ASAP7_75t_L + PLACED ( 22000 30240 ) N ;
    - u_skip_table.u_macro fakeram_256x64 + FIXED ( 540 19710 ) FN ;
    - u_buf_lo.u_macro fakeregfile_128x64 + FIXED ( 540 63990 ) FN ;
    - u_buf_hi.u_macro fakeregfile_128x64 + FIXED ( 540 99630 ) FN ;
    - u_hold0 AO22x1_ASAP7_75t_L + PLACED ( 18500 19710 ) N ;
    - u_bist1 AO22x1_ASAP7_75t_L + PLACED ( 18500 19980 ) FS ;
    - u_hold1 AO22x1_ASAP7_75t_L + PLACED ( 19000 19980 ) FS ;
    - u_bist_hold2 AO22x1_ASAP7_75t_L + PLACED ( 10000 63990 ) N ;
    - u_hold3 AO22x1_ASAP7_75t_L + PLACED ( 10000 99630 ) N ;
    - u_skip_table.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 19500 19710 ) N ;
    - u_skip_table.rdata_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 19500 19980 ) FS ;
    - u_buf_lo.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10500 63990 ) N ;
    - u_buf_hi.rdata_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 99630 ) N ;
    - u_q0 INVx1_ASAP7_75t_L + PLACED ( 21000 19710 ) N ;
    - u_q1 INVx1_ASAP7_75t_L + PLACED ( 21000 19980 ) FS ;
    - u_q2 INVx1_ASAP7_75t_L + PLACED ( 12000 63990 ) N ;
    - u_q3 INVx1_ASAP7_75t_L + PLACED ( 41500 99630 ) N ;
    - u_out0 BUFx2_ASAP7_75t_L + PLACED ( 21500 19710 ) N ;
    - u_out1 BUFx2_ASAP7_75t_L + PLACED ( 21500 19980 ) FS ;
    - u_out2 BUFx2_ASAP7_75t_L + PLACED ( 12500 63990 ) N ;
    - u_out3 BUFx2_ASAP7_75t_L + PLACED ( 42000 99630 ) N ;
    - u_hold4 AO22x1_ASAP7_75t_L + PLACED ( 10000 99900 ) FS ;
    - u_out4 BUFx2_ASAP7_75t_L + PLACED ( 12500 99900 ) FS ;
    - u_buf_hi.rdata_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 10500 99900 ) FS ;
    - u_q4 INVx1_ASAP7_75t_L + PLACED ( 12000 99900 ) FS ;
END COMPONENTS
END DESIGN
