# CLOCKS
# The tester drives one shift clock into both clock pins.
create_clock -name scan_clk -period 40.0 [get_ports {clk axi_clk}]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the raw reset pins drive the resets, so no synchronizer value can reset the design.
set_case_analysis 1 [get_ports scan_mode]

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan pins
set_input_delay {*}$scan_outside -max 12.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# functional pins
# The tester drives and strobes every other pin with the scan pins' timing.
# While shifting they reach only unselected flop inputs.
set functional_inputs [get_ports {
    ts0_* ts1_* ts2_* ts3_* tc_* pt_ready
    s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready
}]
set functional_outputs [get_ports {
    ts_ready pt_valid pt_data*
    s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid
}]
set_input_delay {*}$scan_outside -max 12.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 12.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# RESETS
# With scan_mode high the raw reset pins reach every flop's reset pin through
# both levels' reset trees. The tester holds them inactive while shifting and
# moves them only with its other pins, so they are timed as those pins are,
# and recovery and removal count the clock latency at both ends, as the
# partition's views do.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$scan_outside -max 12.0 $reset_ports
set_input_delay {*}$scan_outside -min 0.0 $reset_ports
