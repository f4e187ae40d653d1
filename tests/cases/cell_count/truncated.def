VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 25 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - ENDCAP_0 ROWEND_ASAP7_75t_R + SOURCE DIST + FIXED ( 59892 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 270 ) N ;
    - DECAP_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 162 270 ) N ;
    - u_alpha.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_alpha.count\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_beta.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_beta.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_ring_0.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_ring_1.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_beta.u_rf.u_ram regfile_8x2 + FIXED ( 10000 10000 ) N ;
    - u_slice_0 hpt_slice + FIXED ( 30000 5000 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - _002_ AND2x2_ASAP7_75t_R + PLACED ( 7722 0 ) N ;
    - _003_ AND2x2_ASAP7_75t_R + PLACED ( 7992 0 ) N ;
    - _004_ INVx1_ASAP7_75t_R + PLACED ( 8262 0 ) N ;
    - _005_ INVx1_ASAP7_75t_R + PLACED ( 8424 0 ) N ;
    - _006_ INVx1_ASAP7_75t_R + PLACED ( 8586 0 ) N ;
    - _007_ BUFx2_ASAP7_75t_R + PLACED ( 8748 0 ) N ;
    - _008_ INVx1_ASAP7_75t_R + PLACED ( 9072 0 ) N ;
    - remap9 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9234 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9396 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 270 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9720 270 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10044 270 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 1000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 2000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 3000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 4000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 5000 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 6000 ) N ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_buf ( clkbuf_0_clk Y ) ( u_alpha.count\[0\]$_DFF_P_ CLK ) ( u_alpha.count\[1\]$_DFF_P_ CLK )
      ( u_beta.state\[0\]$_DFF_P_ CLK ) ( u_beta.state\[1\]$_DFF_P_ CLK ) ( u_ring_0.valid$_DFF_P_ CLK )
      ( u_ring_1.valid$_DFF_P_ CLK ) ( u_beta.u_rf.u_ram clk ) + USE CLOCK
      + ROUTED M2 ( 9500 100 ) ( 1200 * )
      NEW M1 ( 1200 100 ) VIA12 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - a_buf ( input1 Y ) ( _001_ A ) ( _008_ A ) + USE SIGNAL ;
    - b ( PIN b ) ( _002_ B ) ( remap9 A ) + USE SIGNAL ;
    - c ( PIN c ) ( _003_ B ) ( _007_ A ) + USE SIGNAL ;
    - n1 ( _001_ Y ) ( _002_ A ) + USE SIGNAL ;
    - n2 ( _002_ Y ) ( hold3 A ) + USE SIGNAL ;
    - n2_hold ( hold3 Y ) ( u_alpha.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( _003_ Y ) ( u_alpha.count\[1\]$_DFF_P_ D ) ( u_beta.state\[0\]$_DFF_P_ D ) ( u_beta.state\[1\]$_DFF_P_ D ) + USE SIGNAL ;
