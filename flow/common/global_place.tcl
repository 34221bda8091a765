source [file join [file dirname [info script]] session.tcl]
open_stage 2_3_grid

set_dont_use $repair_dont_use

# Timing-driven placement buffers and sizes as it goes, with the scan flops
# and clock gates already in the netlist.
global_placement -timing_driven -density $placement_density

save_stage 3_1_global
