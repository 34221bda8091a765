source [file join [file dirname [info script]] session.tcl]

read_physical_views
read_timing_views
read_verilog $stage_dir/1_synth.v
link_design $level
read_constraints

source $flow_root/$level/floorplan.tcl

save_stage 2_1_floorplan
