VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rvt_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 6 ;
    - u_first NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_second INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_third INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_fourth INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_fifth BUFx2_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - u_macro fakeram_256x64 + FIXED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
