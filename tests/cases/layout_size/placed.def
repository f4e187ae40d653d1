VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 9 ;
    - u_slice_0 hpt_slice + FIXED ( 5000 5000 ) N ;
    - u_slice_1 hpt_slice + FIXED ( 35000 5000 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Right_2 ROWEND_ASAP7_75t_R + SOURCE DIST + FIXED ( 59892 0 ) N ;
    - u_regs.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3024 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3348 0 ) N ;
    - DECAP_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3402 0 ) N ;
END COMPONENTS
END DESIGN
