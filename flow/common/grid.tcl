source [file join [file dirname [info script]] session.tcl]
open_stage 2_2_scan

source $flow_root/$level/grid.tcl

save_stage 2_3_grid
