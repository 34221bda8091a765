// ECO 1 rectification: the new function of each changed pin of the release
// top, as the release's function at that pin with a correction around it.
// This is the hand-written patch for the read path of FRAME_FLAGS
// (Rockrose-SRR ECO 1 plan, section "Registers whose next state changes").
// flow/eco1/cones.py proves each output equal to the patched RTL's netlist
// at that pin, and copies these cells into the layout.
//
// Nets name what they carry, and the module has no ports:
//   \port:NAME      the input port NAME
//   \q:CELL/PIN     the output PIN of the register or new flop CELL
//   \old:CELL/PIN   the release's function at input PIN of CELL: the routed
//                   net that reaches that pin in the release layout
//   \d:CELL/PIN     the new function at input PIN of CELL, which the pin
//                   takes in place of its release net
// Every other net is internal.
//
// Word 0x013 (address 0x04C) read 0 with SLVERR, and a write there answered
// SLVERR, in release 1.2. Now a read of it returns FRAME_FLAGS, or 0 if a
// core reset was seen at the address handshake, and it is a core word.

module eco1_rectify;

  // READ OF WORD 0x013 AT THE ADDRESS HANDSHAKE
  // s_axi_araddr[11:2] == 10'h013: bits 2, 3 and 6 set, 4, 5 and 7 to 11 clear.
  sg13g2_nor4_1 fix_read_low (.A(\port:s_axi_araddr[4] ), .B(\port:s_axi_araddr[5] ),
    .C(\port:s_axi_araddr[7] ), .D(\port:s_axi_araddr[8] ), .Y(fix_read_low));
  sg13g2_nor3_1 fix_read_high (.A(\port:s_axi_araddr[9] ), .B(\port:s_axi_araddr[10] ),
    .C(\port:s_axi_araddr[11] ), .Y(fix_read_high));
  sg13g2_and4_1 fix_read_ones (.A(\port:s_axi_araddr[2] ), .B(\port:s_axi_araddr[3] ),
    .C(\port:s_axi_araddr[6] ), .D(fix_read_low), .X(fix_read_ones));
  // ar_take (s_axi_arvalid and s_axi_arready) with the word decoded
  sg13g2_and4_1 fix_read_take (.A(\port:s_axi_arvalid ), .B(\q:u_axi_regs.s_axi_arready$_DFF_PP0_/Q ),
    .C(fix_read_ones), .D(fix_read_high), .X(fix_read_take));
  // no core reset seen (core_reset_sync or core_reset_sync_q)
  sg13g2_nor2_1 fix_read_clean (.A(\q:u_axi_regs.u_core_reset_sync.sync_out$_DFF_PP0_/Q ),
    .B(\q:u_axi_regs.core_reset_sync_q$_DFF_PP0_/Q ), .Y(fix_read_clean));
  sg13g2_and2_1 fix_read_new (.A(fix_read_take), .B(fix_read_clean), .X(fix_read_new));

  // s_axi_rdata: FRAME_FLAGS = {tag, relabeled_held, 2'b00, saturated_held};
  // bits 15:14 read 0 as before and are not touched.
  sg13g2_a21o_1 fix_rdata_0 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[0]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[0]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[0]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_1 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[1]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[1]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[1]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_2 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[2]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[2]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[2]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_3 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[3]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[3]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[3]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_4 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[4]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[4]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[4]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_5 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[5]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[5]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[5]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_6 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[6]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[6]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[6]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_7 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[7]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[7]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[7]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_8 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[8]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[8]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[8]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_9 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[9]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[9]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[9]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_10 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[10]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[10]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[10]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_11 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[11]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[11]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[11]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_12 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[12]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[12]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[12]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_13 (.A1(fix_read_new), .A2(\q:u_frame_flags.saturated_held[13]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[13]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[13]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_16 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[0]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[16]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[16]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_17 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[1]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[17]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[17]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_18 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[2]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[18]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[18]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_19 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[3]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[19]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[19]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_20 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[4]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[20]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[20]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_21 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[5]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[21]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[21]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_22 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[6]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[22]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[22]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_23 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[7]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[23]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[23]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_24 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[8]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[24]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[24]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_25 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[9]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[25]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[25]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_26 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[10]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[26]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[26]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_27 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[11]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[27]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[27]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_28 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[12]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[28]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[28]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_29 (.A1(fix_read_new), .A2(\q:u_frame_flags.relabeled_held[13]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[29]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[29]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_30 (.A1(fix_read_new), .A2(\q:u_frame_flags.tag[0]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[30]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[30]$_DFF_PP0_/D ));
  sg13g2_a21o_1 fix_rdata_31 (.A1(fix_read_new), .A2(\q:u_frame_flags.tag[1]$_DFF_PP0_/Q ),
    .B1(\old:u_axi_regs.s_axi_rdata[31]$_DFF_PP0_/D ), .X(\d:u_axi_regs.s_axi_rdata[31]$_DFF_PP0_/D ));

  // read_core_q: the word is a core word
  sg13g2_or2_1 fix_read_core (.A(fix_read_take), .B(\old:u_axi_regs.read_core_q$_DFFE_PP0P_/D ),
    .X(\d:u_axi_regs.read_core_q$_DFFE_PP0P_/D ));
  // s_axi_rresp[1]: the word is mapped, so OKAY in place of SLVERR
  sg13g2_nor2b_1 fix_read_resp (.A(fix_read_take), .B_N(\old:u_axi_regs.s_axi_rresp[1]$_DFFE_PP0P_/D ),
    .Y(\d:u_axi_regs.s_axi_rresp[1]$_DFFE_PP0P_/D ));

  // WRITE OF WORD 0x013
  // write_word == 10'h013: bits 0, 1 and 4 set, 2, 3 and 5 to 9 clear.
  sg13g2_nor4_1 fix_write_low (.A(\q:u_axi_regs.write_word[2]$_DFF_PP0_/Q ), .B(\q:u_axi_regs.write_word[3]$_DFF_PP0_/Q ),
    .C(\q:u_axi_regs.write_word[5]$_DFF_PP0_/Q ), .D(\q:u_axi_regs.write_word[6]$_DFF_PP0_/Q ), .Y(fix_write_low));
  sg13g2_nor3_1 fix_write_high (.A(\q:u_axi_regs.write_word[7]$_DFF_PP0_/Q ), .B(\q:u_axi_regs.write_word[8]$_DFF_PP0_/Q ),
    .C(\q:u_axi_regs.write_word[9]$_DFF_PP0_/Q ), .Y(fix_write_high));
  // write_do (aw_full, w_full and no s_axi_bvalid) with the word decoded
  sg13g2_and4_1 fix_write_full (.A(\q:u_axi_regs.aw_full$_DFF_PP0_/Q ), .B(\q:u_axi_regs.w_full$_DFF_PP0_/Q ),
    .C(fix_write_low), .D(fix_write_high), .X(fix_write_full));
  sg13g2_and4_1 fix_write_ones (.A(\q:u_axi_regs.write_word[0]$_DFF_PP0_/Q ), .B(\q:u_axi_regs.write_word[1]$_DFF_PP0_/Q ),
    .C(\q:u_axi_regs.write_word[4]$_DFF_PP0_/Q ), .D(fix_write_full), .X(fix_write_ones));
  sg13g2_nor2b_1 fix_write_take (.A(\q:u_axi_regs.s_axi_bvalid$_DFFE_PP0P_/Q ), .B_N(fix_write_ones),
    .Y(fix_write_take));
  // s_axi_bresp[1]: OKAY in place of SLVERR
  sg13g2_nor2b_1 fix_write_resp (.A(fix_write_take), .B_N(\old:u_axi_regs.s_axi_bresp[1]$_DFFE_PP0P_/D ),
    .Y(\d:u_axi_regs.s_axi_bresp[1]$_DFFE_PP0P_/D ));

endmodule
