# OUTLINE
# The core is a whole number of sites (0.48 um) and rows (3.78 um), inside a
# margin of two sites and one row that keeps the rails and straps within the
# die. The outline comes from 'make outline': the synthesized cell area with
# the growth that the routed layout of run 007b measured (11.1%), at the 62%
# target, with the top's north margin of 20 um of run 009 (the 30 um margin
# of run 010 gives 1,586 by 382, within 0.2% of the area). Run 002's
# outline (1,567 sites by 397 rows) used the budget's 17.5% and came out at
# 59.4%.
set core_sites 1580
set core_rows 384
set core_margin_x 0.96
set core_margin_y 3.78
set die_width [expr {$core_sites * 0.48 + 2 * $core_margin_x}]
set die_height [expr {$core_rows * 3.78 + 2 * $core_margin_y}]
set utilization_target 0.62

# HISTOGRAM MACROS
set histogram_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_halo_x 10.0                ;# on the pin edge, room for pin access and hold cells
set macro_halo_y 5.0
set macro_stack_gap 10.0

# PINS
set north_ports {ts_* tc_*}
set south_ports {clk rst_n res_* cfg_* sts_* scan_*}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# LAYERS
set signal_layers Metal2-Metal5
set grid_pin_layer TopMetal1

# SCAN
set scan_chains 4

# HARDENED BLOCKS
set blocks {}

# PLACEMENT
set placement_density 0.70
set held_inputs {scan_en}            ;# under case analysis in the functional mode
set synchronizer_first_stages {*.meta*}

# OUTPUT HOLD
set output_hold_margins {}
