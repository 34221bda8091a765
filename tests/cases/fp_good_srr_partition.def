# Written by fp_cases.py: srr_partition
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srr_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 FpSite 0 0 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_1 FpSite 0 4000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_2 FpSite 0 8000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_3 FpSite 0 12000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_4 FpSite 0 16000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_5 FpSite 0 20000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_6 FpSite 0 24000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_7 FpSite 0 28000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_8 FpSite 0 32000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_9 FpSite 0 36000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_10 FpSite 0 40000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_11 FpSite 0 44000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_12 FpSite 0 48000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_13 FpSite 0 52000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_14 FpSite 0 56000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_15 FpSite 0 60000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_16 FpSite 0 64000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_17 FpSite 0 68000 FS DO 100 BY 1 STEP 1000 0 ;
ROW ROW_18 FpSite 0 72000 N DO 100 BY 1 STEP 1000 0 ;
ROW ROW_19 FpSite 0 76000 FS DO 100 BY 1 STEP 1000 0 ;
COMPONENTS 61 ;
    - u_hist0.u_sram.u_sram FP_RAM + PLACED ( 0 44000 ) W ;
    - u_hist1.u_sram.u_sram FP_RAM + PLACED ( 0 8000 ) W ;
    - u_hist2.u_sram.u_sram FP_RAM + PLACED ( 90000 44000 ) E ;
    - u_hist3.u_sram.u_sram FP_RAM + PLACED ( 90000 8000 ) E ;
    - chain0_flop0 FP_SDFF + PLACED ( 14000 8000 ) N ;
    - chain0_flop1 FP_SDFF + PLACED ( 14000 12000 ) N ;
    - chain1_flop0 FP_SDFF + PLACED ( 24000 8000 ) N ;
    - chain1_flop1 FP_SDFF + PLACED ( 24000 12000 ) N ;
    - chain2_flop0 FP_SDFF + PLACED ( 34000 8000 ) N ;
    - chain2_flop1 FP_SDFF + PLACED ( 34000 12000 ) N ;
    - chain3_flop0 FP_SDFF + PLACED ( 44000 8000 ) N ;
    - chain3_flop1 FP_SDFF + PLACED ( 44000 12000 ) N ;
    - scan_repeater FP_BUF + PLACED ( 60000 8000 ) N ;
    - logic_0 FP_LOGIC + PLACED ( 0 0 ) N ;
    - logic_1 FP_LOGIC + PLACED ( 20000 0 ) N ;
    - logic_2 FP_LOGIC + PLACED ( 40000 0 ) N ;
    - logic_3 FP_LOGIC + PLACED ( 60000 0 ) N ;
    - logic_4 FP_LOGIC + PLACED ( 80000 0 ) N ;
    - logic_5 FP_LOGIC + PLACED ( 13000 4000 ) N ;
    - logic_6 FP_LOGIC + PLACED ( 33000 4000 ) N ;
    - logic_7 FP_LOGIC + PLACED ( 53000 4000 ) N ;
    - logic_8 FP_LOGIC + PLACED ( 62000 8000 ) N ;
    - logic_9 FP_LOGIC + PLACED ( 52000 12000 ) N ;
    - logic_10 FP_LOGIC + PLACED ( 13000 16000 ) N ;
    - logic_11 FP_LOGIC + PLACED ( 33000 16000 ) N ;
    - logic_12 FP_LOGIC + PLACED ( 53000 16000 ) N ;
    - logic_13 FP_LOGIC + PLACED ( 13000 20000 ) N ;
    - logic_14 FP_LOGIC + PLACED ( 33000 20000 ) N ;
    - logic_15 FP_LOGIC + PLACED ( 53000 20000 ) N ;
    - logic_16 FP_LOGIC + PLACED ( 13000 24000 ) N ;
    - logic_17 FP_LOGIC + PLACED ( 33000 24000 ) N ;
    - logic_18 FP_LOGIC + PLACED ( 53000 24000 ) N ;
    - logic_19 FP_LOGIC + PLACED ( 13000 28000 ) N ;
    - logic_20 FP_LOGIC + PLACED ( 33000 28000 ) N ;
    - logic_21 FP_LOGIC + PLACED ( 53000 28000 ) N ;
    - logic_22 FP_LOGIC + PLACED ( 13000 32000 ) N ;
    - logic_23 FP_LOGIC + PLACED ( 33000 32000 ) N ;
    - logic_24 FP_LOGIC + PLACED ( 53000 32000 ) N ;
    - logic_25 FP_LOGIC + PLACED ( 13000 36000 ) N ;
    - logic_26 FP_LOGIC + PLACED ( 33000 36000 ) N ;
    - logic_27 FP_LOGIC + PLACED ( 53000 36000 ) N ;
    - logic_28 FP_LOGIC + PLACED ( 13000 40000 ) N ;
    - logic_29 FP_LOGIC + PLACED ( 33000 40000 ) N ;
    - logic_30 FP_LOGIC + PLACED ( 53000 40000 ) N ;
    - logic_31 FP_LOGIC + PLACED ( 13000 44000 ) N ;
    - logic_32 FP_LOGIC + PLACED ( 33000 44000 ) N ;
    - logic_33 FP_LOGIC + PLACED ( 53000 44000 ) N ;
    - logic_34 FP_LOGIC + PLACED ( 13000 48000 ) N ;
    - logic_35 FP_LOGIC + PLACED ( 33000 48000 ) N ;
    - logic_36 FP_LOGIC + PLACED ( 53000 48000 ) N ;
    - logic_37 FP_LOGIC + PLACED ( 13000 52000 ) N ;
    - logic_38 FP_LOGIC + PLACED ( 33000 52000 ) N ;
    - logic_39 FP_LOGIC + PLACED ( 53000 52000 ) N ;
    - logic_40 FP_LOGIC + PLACED ( 13000 56000 ) N ;
    - logic_41 FP_LOGIC + PLACED ( 33000 56000 ) N ;
    - logic_42 FP_LOGIC + PLACED ( 53000 56000 ) N ;
    - logic_43 FP_LOGIC + PLACED ( 13000 60000 ) N ;
    - logic_44 FP_LOGIC + PLACED ( 33000 60000 ) N ;
    - logic_45 FP_LOGIC + PLACED ( 53000 60000 ) N ;
    - logic_46 FP_LOGIC + PLACED ( 13000 64000 ) N ;
    - logic_47 FP_LOGIC + PLACED ( 33000 64000 ) N ;
END COMPONENTS
PINS 16 ;
    - ts_valid + NET ts_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 40000 80000 ) N ;
    - tc_shot + NET tc_shot + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 60000 80000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 20000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 22000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 24000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 70000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 30000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 32000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 34000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 36000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 50000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 52000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 54000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 56000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -2500 0 ) ( 2500 80000 ) + FIXED ( 30000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -2500 0 ) ( 2500 80000 ) + FIXED ( 70000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 30000 0 ) ( 30000 80000 )
      NEW Metal1 400 + SHAPE STRIPE ( 0 4000 ) ( 100000 4000 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 70000 0 ) ( 70000 80000 )
      NEW Metal1 400 + SHAPE STRIPE ( 0 0 ) ( 100000 0 )
      ;
END SPECIALNETS
NETS 17 ;
    - clk ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( PIN clk ) + USE SIGNAL ;
    - rst_n ( chain0_flop0 RESET_B ) ( chain0_flop1 RESET_B ) ( chain1_flop0 RESET_B ) ( chain1_flop1 RESET_B ) ( chain2_flop0 RESET_B ) ( chain2_flop1 RESET_B ) ( chain3_flop0 RESET_B ) ( chain3_flop1 RESET_B ) ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( chain0_flop0 SCE ) ( chain0_flop1 SCE ) ( chain1_flop0 SCE ) ( chain1_flop1 SCE ) ( chain2_flop0 SCE ) ( chain2_flop1 SCE ) ( chain3_flop0 SCE ) ( chain3_flop1 SCE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_repeater A ) + USE SIGNAL ;
    - scan_in0_buffered ( scan_repeater X ) ( chain0_flop0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SCD ) + USE SIGNAL ;
    - chain0_q0 ( chain0_flop0 Q ) ( chain0_flop1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1_q0 ( chain1_flop0 Q ) ( chain1_flop1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain2_q0 ( chain2_flop0 Q ) ( chain2_flop1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop1 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain3_q0 ( chain3_flop0 Q ) ( chain3_flop1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop1 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - ts_valid ( PIN ts_valid ) ( chain0_flop0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 40000 80000 ) ( 40000 12000 )
      NEW Metal3 ( 40000 12000 ) ( 15000 12000 )
      ;
END NETS
END DESIGN
