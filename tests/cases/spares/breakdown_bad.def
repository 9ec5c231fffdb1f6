# Bad case for scripts/cell_breakdown.py: a cell of no class and a flop named as a spare whose master
# is not one of the islands'
VERSION 5.8 ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 19 ;
    - g_lane\[0\].g_built.u_lane pli_lane + PLACED ( 1000 1000 ) N ;
    - u_seq.state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - _101_ INVx2_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - input3 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - rebuffer7 BUFx4_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - hold9 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - TAP_TAPCELL_ROW_0_1_4 TAPCELL_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - PHY_EDGE_ROW_0_1_Left_5 TAPCELL_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - spare_i00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;
    - spare_i00_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 3000 3270 ) N ;
    - spare_i00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 3500 3000 ) N ;
    - spare_i00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - spare_i00_inv_x1_0 INVx1_ASAP7_75t_L + PLACED ( 5500 3000 ) N ;
    - u_seq.state_buf_3 TIELOx1_ASAP7_75t_L + PLACED ( 6000 3000 ) N ;
    - eco_patch12 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - spare_i00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
END COMPONENTS
END DESIGN
