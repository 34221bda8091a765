# Written by fp_cases.py: srr_top
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 213636 ) ;
ROW ROW_0 FpSite 0 0 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_1 FpSite 0 4000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_2 FpSite 0 8000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_3 FpSite 0 12000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_4 FpSite 0 16000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_5 FpSite 0 20000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_6 FpSite 0 24000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_7 FpSite 0 28000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_8 FpSite 0 32000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_9 FpSite 0 36000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_10 FpSite 0 40000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_11 FpSite 0 44000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_12 FpSite 0 48000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_13 FpSite 0 52000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_14 FpSite 0 56000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_15 FpSite 0 60000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_16 FpSite 0 64000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_17 FpSite 0 68000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_18 FpSite 0 72000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_19 FpSite 0 76000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_20 FpSite 0 80000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_21 FpSite 0 84000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_22 FpSite 0 88000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_23 FpSite 0 92000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_24 FpSite 0 96000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_25 FpSite 0 100000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_26 FpSite 0 104000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_27 FpSite 0 108000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_28 FpSite 0 112000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_29 FpSite 0 116000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_30 FpSite 0 120000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_31 FpSite 0 124000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_32 FpSite 0 128000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_33 FpSite 0 132000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_34 FpSite 0 136000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_35 FpSite 0 140000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_36 FpSite 0 144000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_37 FpSite 0 148000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_38 FpSite 0 152000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_39 FpSite 0 156000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_40 FpSite 0 160000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_41 FpSite 0 164000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_42 FpSite 0 168000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_43 FpSite 0 172000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_44 FpSite 0 176000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_45 FpSite 0 180000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_46 FpSite 0 184000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_47 FpSite 0 188000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_48 FpSite 0 192000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_49 FpSite 0 196000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_50 FpSite 0 200000 N DO 470 BY 1 STEP 1000 0 ;
ROW ROW_51 FpSite 0 204000 FS DO 470 BY 1 STEP 1000 0 ;
ROW ROW_52 FpSite 0 208000 N DO 470 BY 1 STEP 1000 0 ;
COMPONENTS 111 ;
    - u_part0 srr_partition + PLACED ( 5000 128636 ) N ;
    - u_part1 srr_partition + PLACED ( 110000 128636 ) N ;
    - u_part2 srr_partition + PLACED ( 260000 128636 ) N ;
    - u_part3 srr_partition + PLACED ( 365000 128636 ) N ;
    - u_window.u_first.u_sram FP_RAM + PLACED ( 213000 173636 ) W ;
    - u_window.u_second.u_sram FP_RAM + PLACED ( 213000 138636 ) W ;
    - chain16_flop FP_SDFF + PLACED ( 100000 4000 ) N ;
    - chain17_flop FP_SDFF + PLACED ( 110000 4000 ) N ;
    - chain18_flop FP_SDFF + PLACED ( 120000 4000 ) N ;
    - chain19_flop FP_SDFF + PLACED ( 130000 4000 ) N ;
    - logic_0 FP_WIDE + PLACED ( 0 0 ) N ;
    - logic_1 FP_WIDE + PLACED ( 100000 0 ) N ;
    - logic_2 FP_WIDE + PLACED ( 200000 0 ) N ;
    - logic_3 FP_WIDE + PLACED ( 300000 0 ) N ;
    - logic_4 FP_WIDE + PLACED ( 0 4000 ) N ;
    - logic_5 FP_WIDE + PLACED ( 138000 4000 ) N ;
    - logic_6 FP_WIDE + PLACED ( 238000 4000 ) N ;
    - logic_7 FP_WIDE + PLACED ( 338000 4000 ) N ;
    - logic_8 FP_WIDE + PLACED ( 0 8000 ) N ;
    - logic_9 FP_WIDE + PLACED ( 100000 8000 ) N ;
    - logic_10 FP_WIDE + PLACED ( 200000 8000 ) N ;
    - logic_11 FP_WIDE + PLACED ( 300000 8000 ) N ;
    - logic_12 FP_WIDE + PLACED ( 0 12000 ) N ;
    - logic_13 FP_WIDE + PLACED ( 100000 12000 ) N ;
    - logic_14 FP_WIDE + PLACED ( 200000 12000 ) N ;
    - logic_15 FP_WIDE + PLACED ( 300000 12000 ) N ;
    - logic_16 FP_WIDE + PLACED ( 0 16000 ) N ;
    - logic_17 FP_WIDE + PLACED ( 100000 16000 ) N ;
    - logic_18 FP_WIDE + PLACED ( 200000 16000 ) N ;
    - logic_19 FP_WIDE + PLACED ( 300000 16000 ) N ;
    - logic_20 FP_WIDE + PLACED ( 0 20000 ) N ;
    - logic_21 FP_WIDE + PLACED ( 100000 20000 ) N ;
    - logic_22 FP_WIDE + PLACED ( 200000 20000 ) N ;
    - logic_23 FP_WIDE + PLACED ( 300000 20000 ) N ;
    - logic_24 FP_WIDE + PLACED ( 0 24000 ) N ;
    - logic_25 FP_WIDE + PLACED ( 100000 24000 ) N ;
    - logic_26 FP_WIDE + PLACED ( 200000 24000 ) N ;
    - logic_27 FP_WIDE + PLACED ( 300000 24000 ) N ;
    - logic_28 FP_WIDE + PLACED ( 0 28000 ) N ;
    - logic_29 FP_WIDE + PLACED ( 100000 28000 ) N ;
    - logic_30 FP_WIDE + PLACED ( 200000 28000 ) N ;
    - logic_31 FP_WIDE + PLACED ( 300000 28000 ) N ;
    - logic_32 FP_WIDE + PLACED ( 0 32000 ) N ;
    - logic_33 FP_WIDE + PLACED ( 100000 32000 ) N ;
    - logic_34 FP_WIDE + PLACED ( 200000 32000 ) N ;
    - logic_35 FP_WIDE + PLACED ( 300000 32000 ) N ;
    - logic_36 FP_WIDE + PLACED ( 0 36000 ) N ;
    - logic_37 FP_WIDE + PLACED ( 100000 36000 ) N ;
    - logic_38 FP_WIDE + PLACED ( 200000 36000 ) N ;
    - logic_39 FP_WIDE + PLACED ( 300000 36000 ) N ;
    - logic_40 FP_WIDE + PLACED ( 0 40000 ) N ;
    - logic_41 FP_WIDE + PLACED ( 100000 40000 ) N ;
    - logic_42 FP_WIDE + PLACED ( 200000 40000 ) N ;
    - logic_43 FP_WIDE + PLACED ( 300000 40000 ) N ;
    - logic_44 FP_WIDE + PLACED ( 0 44000 ) N ;
    - logic_45 FP_WIDE + PLACED ( 100000 44000 ) N ;
    - logic_46 FP_WIDE + PLACED ( 200000 44000 ) N ;
    - logic_47 FP_WIDE + PLACED ( 300000 44000 ) N ;
    - logic_48 FP_WIDE + PLACED ( 0 48000 ) N ;
    - logic_49 FP_WIDE + PLACED ( 100000 48000 ) N ;
    - logic_50 FP_WIDE + PLACED ( 200000 48000 ) N ;
    - logic_51 FP_WIDE + PLACED ( 300000 48000 ) N ;
    - logic_52 FP_WIDE + PLACED ( 0 52000 ) N ;
    - logic_53 FP_WIDE + PLACED ( 100000 52000 ) N ;
    - logic_54 FP_WIDE + PLACED ( 200000 52000 ) N ;
    - logic_55 FP_WIDE + PLACED ( 300000 52000 ) N ;
    - logic_56 FP_WIDE + PLACED ( 0 56000 ) N ;
    - logic_57 FP_WIDE + PLACED ( 100000 56000 ) N ;
    - logic_58 FP_WIDE + PLACED ( 200000 56000 ) N ;
    - logic_59 FP_WIDE + PLACED ( 300000 56000 ) N ;
    - logic_60 FP_WIDE + PLACED ( 0 60000 ) N ;
    - logic_61 FP_WIDE + PLACED ( 100000 60000 ) N ;
    - logic_62 FP_WIDE + PLACED ( 200000 60000 ) N ;
    - logic_63 FP_WIDE + PLACED ( 300000 60000 ) N ;
    - logic_64 FP_WIDE + PLACED ( 0 64000 ) N ;
    - logic_65 FP_WIDE + PLACED ( 100000 64000 ) N ;
    - logic_66 FP_WIDE + PLACED ( 200000 64000 ) N ;
    - logic_67 FP_WIDE + PLACED ( 300000 64000 ) N ;
    - logic_68 FP_WIDE + PLACED ( 0 68000 ) N ;
    - logic_69 FP_WIDE + PLACED ( 100000 68000 ) N ;
    - logic_70 FP_WIDE + PLACED ( 200000 68000 ) N ;
    - logic_71 FP_WIDE + PLACED ( 300000 68000 ) N ;
    - logic_72 FP_WIDE + PLACED ( 0 72000 ) N ;
    - logic_73 FP_WIDE + PLACED ( 100000 72000 ) N ;
    - logic_74 FP_WIDE + PLACED ( 200000 72000 ) N ;
    - logic_75 FP_WIDE + PLACED ( 300000 72000 ) N ;
    - logic_76 FP_WIDE + PLACED ( 0 76000 ) N ;
    - logic_77 FP_WIDE + PLACED ( 100000 76000 ) N ;
    - logic_78 FP_WIDE + PLACED ( 200000 76000 ) N ;
    - logic_79 FP_WIDE + PLACED ( 300000 76000 ) N ;
    - logic_80 FP_WIDE + PLACED ( 0 80000 ) N ;
    - logic_81 FP_WIDE + PLACED ( 100000 80000 ) N ;
    - logic_82 FP_WIDE + PLACED ( 200000 80000 ) N ;
    - logic_83 FP_WIDE + PLACED ( 300000 80000 ) N ;
    - logic_84 FP_WIDE + PLACED ( 0 84000 ) N ;
    - logic_85 FP_WIDE + PLACED ( 100000 84000 ) N ;
    - logic_86 FP_WIDE + PLACED ( 200000 84000 ) N ;
    - logic_87 FP_WIDE + PLACED ( 300000 84000 ) N ;
    - logic_88 FP_WIDE + PLACED ( 0 88000 ) N ;
    - logic_89 FP_WIDE + PLACED ( 100000 88000 ) N ;
    - logic_90 FP_WIDE + PLACED ( 200000 88000 ) N ;
    - logic_91 FP_WIDE + PLACED ( 300000 88000 ) N ;
    - logic_92 FP_WIDE + PLACED ( 0 92000 ) N ;
    - logic_93 FP_WIDE + PLACED ( 100000 92000 ) N ;
    - logic_94 FP_WIDE + PLACED ( 200000 92000 ) N ;
    - logic_95 FP_WIDE + PLACED ( 300000 92000 ) N ;
    - logic_96 FP_WIDE + PLACED ( 0 96000 ) N ;
    - logic_97 FP_WIDE + PLACED ( 100000 96000 ) N ;
    - logic_98 FP_WIDE + PLACED ( 200000 96000 ) N ;
    - logic_99 FP_WIDE + PLACED ( 300000 96000 ) N ;
    - logic_100 FP_WIDE + PLACED ( 0 100000 ) N ;
END COMPONENTS
PINS 58 ;
    - ts0_valid + NET ts0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 55000 213636 ) N ;
    - ts1_valid + NET ts1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 160000 213636 ) N ;
    - ts2_valid + NET ts2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 310000 213636 ) N ;
    - ts3_valid + NET ts3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 415000 213636 ) N ;
    - ts_ready + NET ts_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 236000 213636 ) N ;
    - tc_shot + NET tc_shot + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 240000 213636 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 222000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 224000 0 ) N ;
    - pt_valid + NET pt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 230000 0 ) N ;
    - pt_ready + NET pt_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 232000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 10000 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 12000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 20000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 24000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 28000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 32000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 36000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 40000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 44000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 48000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 52000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 56000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 60000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 64000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 68000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 72000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 76000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 80000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 84000 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 88000 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 92000 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 96000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 22000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 26000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 30000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 34000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 38000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 42000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 46000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 50000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 54000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 58000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 62000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 66000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 70000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 74000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 78000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 82000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 86000 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 90000 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 94000 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -250 -250 ) ( 250 250 ) + PLACED ( 98000 0 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -250 -250 ) ( 250 250 ) + PLACED ( 0 5000 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -250 -250 ) ( 250 250 ) + PLACED ( 0 8000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -250 -250 ) ( 250 250 ) + PLACED ( 0 11000 ) N ;
    - s_axi_awready + NET s_axi_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -250 -250 ) ( 250 250 ) + PLACED ( 0 14000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( 0 -3000 ) ( 470000 3000 ) + FIXED ( 0 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( 0 -3000 ) ( 470000 3000 ) + FIXED ( 0 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 30000 ) ( 470000 30000 )
      NEW Metal1 400 + SHAPE STRIPE ( 0 4000 ) ( 470000 4000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 39000 ) ( 470000 39000 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 50000 ) ( 470000 50000 )
      NEW Metal1 400 + SHAPE STRIPE ( 0 0 ) ( 470000 0 )
      ;
END SPECIALNETS
NETS 46 ;
    - ts0_valid ( PIN ts0_valid ) ( u_part0 ts_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_part0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_part0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_part0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_part0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - ts1_valid ( PIN ts1_valid ) ( u_part1 ts_valid ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_part1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_part1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( u_part1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( u_part1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - ts2_valid ( PIN ts2_valid ) ( u_part2 ts_valid ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_part2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_part2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( u_part2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( u_part2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - ts3_valid ( PIN ts3_valid ) ( u_part3 ts_valid ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_part3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_part3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_part3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( u_part3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_part3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( u_part3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( chain16_flop SCD ) + USE SIGNAL ;
    - scan_out[16] ( chain16_flop Q ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - clk ( chain16_flop CLK ) ( chain17_flop CLK ) ( chain18_flop CLK ) ( chain19_flop CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_en ( chain16_flop SCE ) ( chain17_flop SCE ) ( chain18_flop SCE ) ( chain19_flop SCE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( chain17_flop SCD ) + USE SIGNAL ;
    - scan_out[17] ( chain17_flop Q ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( chain18_flop SCD ) + USE SIGNAL ;
    - scan_out[18] ( chain18_flop Q ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( chain19_flop SCD ) + USE SIGNAL ;
    - scan_out[19] ( chain19_flop Q ) ( PIN scan_out[19] ) + USE SIGNAL ;
END NETS
END DESIGN
