source [file join [file dirname [info script]] session.tcl]
open_stage 2_3_grid

set_dont_use $repair_dont_use

# REGIONS
if {[file exists $flow_root/$level/regions.tcl]} { source $flow_root/$level/regions.tcl }

# Timing-driven placement buffers and sizes as it goes, with the scan flops
# and clock gates already in the netlist.
global_placement -timing_driven -density $placement_density

# A region steers global placement alone. Kept, it would bar the later
# repair and hold buffers from it and push them to its edge, away from
# the pins of its logic.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage 3_1_global
