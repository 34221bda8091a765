# CLOCKS
create_clock -name core_clk -period 9.259 [get_ports clk]
create_clock -name axi_clk -period 18.518 [get_ports axi_clk]

# axi_clk is core_clk divided by two outside the block, so the two clocks are
# timed together. Its edge may reach its pin up to 0.3 ns before or after the
# core edge reaches clk, which the integration notes allow.
set_clock_latency -source -early -0.3 [get_clocks axi_clk]
set_clock_latency -source -late 0.3 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Scan is off in the functional mode: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets, not the raw pins, in the functional mode.
set_case_analysis 0 [get_ports scan_mode]

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# timestamps and ready, north edge
set timestamp_ports [get_ports {ts0_* ts1_* ts2_* ts3_*}]
set_input_delay {*}$core_outside -max 6.0 $timestamp_ports
set_input_delay {*}$core_outside -min 0.0 $timestamp_ports
set_output_delay {*}$core_outside -max 6.0 [get_ports ts_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ts_ready]

# timing controller, north edge
set_input_delay {*}$core_outside -max 4.2 [get_ports tc_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tc_*]

# point stream, south edge
set_input_delay {*}$core_outside -max 4.6 [get_ports pt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pt_ready]
set_output_delay {*}$core_outside -max 4.6 [get_ports {pt_valid pt_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pt_valid pt_data*}]

# AXI4-Lite, west edge
set axi_inputs [get_ports {
    s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid
}]
set_input_delay {*}$axi_outside -max 8.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan pins, south edge
# They carry nothing in this mode and are timed as the other south-edge pins,
# so that no path is left unconstrained.
set_input_delay {*}$core_outside -max 4.6 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.6 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
# The raw reset pins are asynchronous. Each is released through its own
# synchronizer, so assertion alone needs a bound, and it has no hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
# Asynchronous reset pins have no hold check; release is timed from the synchronizers.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
