VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - ENDCAP_0 ROWEND_ASAP7_75t_R + SOURCE DIST + FIXED ( 59892 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 270 ) N ;
    - DECAP_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 162 270 ) N ;
    - u_alpha.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
