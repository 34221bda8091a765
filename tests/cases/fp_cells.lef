VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE FpSite
  CLASS CORE ;
  SIZE 1 BY 4 ;
END FpSite

MACRO FP_SDFF
  CLASS CORE ;
  SIZE 8 BY 4 ;
  SITE FpSite ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; PORT LAYER Metal1 ; RECT 0.5 1 1 2 ; END END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 1.5 1 2 2 ; END END D
  PIN SCD DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 2.5 1 3 2 ; END END SCD
  PIN SCE DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 3.5 1 4 2 ; END END SCE
  PIN RESET_B DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 4.5 1 5 2 ; END END RESET_B
  PIN Q DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 6.5 1 7 2 ; END END Q
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER Metal1 ; RECT 0 3.8 8 4 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER Metal1 ; RECT 0 0 8 0.2 ; END END VSS
END FP_SDFF

MACRO FP_DFF
  CLASS CORE ;
  SIZE 8 BY 4 ;
  SITE FpSite ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; PORT LAYER Metal1 ; RECT 0.5 1 1 2 ; END END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 1.5 1 2 2 ; END END D
  PIN RESET_B DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 4.5 1 5 2 ; END END RESET_B
  PIN Q DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 6.5 1 7 2 ; END END Q
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER Metal1 ; RECT 0 3.8 8 4 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER Metal1 ; RECT 0 0 8 0.2 ; END END VSS
END FP_DFF

MACRO FP_BUF
  CLASS CORE ;
  SIZE 2 BY 4 ;
  SITE FpSite ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 0.2 1 0.6 2 ; END END A
  PIN X DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 1.2 1 1.6 2 ; END END X
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER Metal1 ; RECT 0 3.8 2 4 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER Metal1 ; RECT 0 0 2 0.2 ; END END VSS
END FP_BUF

MACRO FP_LOGIC
  CLASS CORE ;
  SIZE 20 BY 4 ;
  SITE FpSite ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 0.5 1 1 2 ; END END A
  PIN B DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 1.5 1 2 2 ; END END B
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 18 1 18.5 2 ; END END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER Metal1 ; RECT 0 3.8 20 4 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER Metal1 ; RECT 0 0 20 0.2 ; END END VSS
END FP_LOGIC

MACRO FP_WIDE
  CLASS CORE ;
  SIZE 100 BY 4 ;
  SITE FpSite ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 0.5 1 1 2 ; END END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal1 ; RECT 98 1 98.5 2 ; END END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER Metal1 ; RECT 0 3.8 100 4 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER Metal1 ; RECT 0 0 100 0.2 ; END END VSS
END FP_WIDE

MACRO FP_FILL
  CLASS CORE SPACER ;
  SIZE 1 BY 4 ;
  SITE FpSite ;
END FP_FILL

MACRO FP_RAM
  CLASS BLOCK ;
  SIZE 30 BY 10 ;
  PIN ADDR DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal2 ; RECT 10 0 10.5 0.5 ; END END ADDR
  PIN DOUT DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal2 ; RECT 20 0 20.5 0.5 ; END END DOUT
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER Metal4 ; RECT 1 1 2 9 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER Metal4 ; RECT 3 1 4 9 ; END END VSS
  OBS LAYER Metal1 ; RECT 0 0 30 10 ; END
END FP_RAM

MACRO srr_partition
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN ts_valid DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 50 79.5 50.5 80 ; END END ts_valid
  PIN scan_in[0] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 20 0 20.5 0.5 ; END END scan_in[0]
  PIN scan_in[1] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 22 0 22.5 0.5 ; END END scan_in[1]
  PIN scan_in[2] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 24 0 24.5 0.5 ; END END scan_in[2]
  PIN scan_in[3] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 26 0 26.5 0.5 ; END END scan_in[3]
  PIN scan_out[0] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 30 0 30.5 0.5 ; END END scan_out[0]
  PIN scan_out[1] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 32 0 32.5 0.5 ; END END scan_out[1]
  PIN scan_out[2] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 34 0 34.5 0.5 ; END END scan_out[2]
  PIN scan_out[3] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER Metal4 ; RECT 36 0 36.5 0.5 ; END END scan_out[3]
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER TopMetal1 ; RECT 10 0 15 80 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER TopMetal1 ; RECT 85 0 90 80 ; END END VSS
  OBS LAYER Metal1 ; RECT 0 0 100 80 ; END
END srr_partition

END LIBRARY
