# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports clk]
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

# LOADS AND DRIVERS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# PORT BUDGETS
# The top's 12 ns tester budget plus up to 2 ns of top wiring, on every pin.
# Pins other than scan_in and scan_out reach only unselected flop inputs.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set inputs [get_ports {
    ts_pixel* ts_code* ts_valid ts_ready_in tc_* res_credit cfg_* rst_n scan_in*
}]
set outputs [get_ports {
    ts_ready_out res_valid res_pixel* res_zone* res_flags* res_peak1* res_peak2* sts_* scan_out*
}]
set_input_delay {*}$scan_outside -max 14.0 $inputs
set_input_delay {*}$scan_outside -min 0.0 $inputs
set_output_delay {*}$scan_outside -max 14.0 $outputs
set_output_delay {*}$scan_outside -min 0.0 $outputs
