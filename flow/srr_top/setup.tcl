# OUTLINE
# A 2.2:1 rectangle as high as a partition with the north margin and the
# south strip, first derived in the run record of the first full-size
# synthesis and widened for a 110 um strip (run 006). When the partitions
# shrank to their 62% outline (run 009), 'make outline' gave a top of
# 7,290 sites by 419 rows with the middle channel at its least. The top
# keeps its earlier outline instead, so that the north margin holds five
# rows for the timestamps' port buffers (run 010), the strip grows to
# 140.10 um and the middle channel to 483.36 um.
set core_sites 7464
set core_rows 429
set core_margin_x 0.96
set core_margin_y 3.78
set die_width [expr {$core_sites * 0.48 + 2 * $core_margin_x}]
set die_height [expr {$core_rows * 3.78 + 2 * $core_margin_y}]
set utilization_target 0.62

# PARTITIONS
set partition_cell srr_partition
set partition_margin 10.0            ;# from the west and east edges
set north_margin 30.0                ;# above the partitions: rows for the timestamps' port and hold buffers
set partition_channel 20.0           ;# between u_part0 and u_part1, and u_part2 and u_part3
set block_halo_x 5.0
set block_halo_y 5.0
set south_strip 110.0                ;# least room from the die edge to the partitions' south edge

# RELABEL MACROS
# Turned a quarter and stacked at the head of the middle channel, with the pin
# edge east towards a column of the relabel logic.
set window_macro RM_IHPSG13_1P_1024x32_c2_bm_bist
set window_gap 10.0                  ;# to u_part1
set window_stack_gap 10.0
set window_pin_column 40.0           ;# least room east of the pins
set macro_halo_x 10.0
set macro_halo_y 5.0

# PINS
set west_ports {s_axi_* axi_clk axi_rst_n}
set north_middle_ports {tc_* ts_ready}
set south_middle_ports {clk rst_n pt_*}
set south_ports {scan_*}
set pin_layers_vertical {Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# LAYERS
set signal_layers Metal2-TopMetal1
set grid_pin_layer TopMetal2

# SCAN
set scan_chains 20
set synchronizer_first_stages {*.meta*}

# PLACEMENT
# The top's cells fill a seventh of its free area, yet at 0.70 the placer
# packed the AXI registers, the configuration commit and their hold buffers
# below u_part1 to full rows, and global routing overflowed there (run 009).
set placement_density 0.50
set row_break_pitch 100.0              ;# no run of abutted cells longer than this
set row_break_sites 3
set held_inputs {scan_en scan_mode}  ;# under case analysis in the functional mode

# The west edge holds 108 AXI pins in 138 um, so the port buffers of the AXI
# outputs stand up to 46 um from their pins. A buf_4 there ran 0.012 ns
# slower than the Liberty view says (run 018d), so the outputs get a buf_8.
set output_buffer_cell sg13g2_buf_8

# HARDENED BLOCKS
set blocks {srr_partition}

# OUTPUT HOLD
# axi_clk's source latency spans 0.6 ns, which OpenSTA keeps on hold at its
# output ports and the router's timer takes off. The outputs get it back as
# an outside hold time, with 0.05 ns for the shared tree that OpenSTA does
# not credit either.
set output_hold_margins {
    axi_clk {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid} 0.65
}
