# CLOCKS
create_clock -name core_clk -period 9.259 [get_ports clk]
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

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# PORT BUDGETS
# Derived from the top's pins and wires in Constraints, under Partition port budgets.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# timestamps, north edge
set timestamp_ports [get_ports {ts_pixel* ts_code* ts_valid}]
set_input_delay {*}$core_outside -max 6.4 $timestamp_ports
set_input_delay {*}$core_outside -min 0.0 $timestamp_ports

# from top flops
set top_driven [get_ports {ts_ready_in tc_* res_credit cfg_* rst_n}]
set_input_delay {*}$core_outside -max 3.5 $top_driven
set_input_delay {*}$core_outside -min 0.0 $top_driven

# to top flops
set top_captured [get_ports {
    ts_ready_out res_valid res_pixel* res_zone* res_flags* res_peak1* res_peak2* sts_*
}]
set_output_delay {*}$core_outside -max 6.0 $top_captured
set_output_delay {*}$core_outside -min 0.0 $top_captured

# scan pins, south edge
# They carry nothing in this mode and are timed as the other south-edge pins,
# so that no path is left unconstrained.
set_input_delay {*}$core_outside -max 3.5 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
