VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R

MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO ROWEND_ASAP7_75t_R
  CLASS ENDCAP PRE ;
  SIZE 0.108 BY 0.27 ;
END ROWEND_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLERxp5_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END DECAPx1_ASAP7_75t_R

MACRO regfile_8x2
  CLASS BLOCK ;
  SIZE 5 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN wdata_in[0]
    DIRECTION INPUT ;
  END wdata_in[0]
  PIN wdata_in[1]
    DIRECTION INPUT ;
  END wdata_in[1]
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
  END rdata_out[0]
  PIN rdata_out[1]
    DIRECTION OUTPUT ;
  END rdata_out[1]
END regfile_8x2

MACRO hpt_slice
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN cfg_enable
    DIRECTION INPUT ;
  END cfg_enable
  PIN sts_idle
    DIRECTION OUTPUT ;
  END sts_idle
END hpt_slice

END LIBRARY
