source [file join [file dirname [info script]] session.tcl]
open_stage 3_2_stitch
set_dont_use $repair_dont_use

# REPAIR
# The functional constraints hold the scan enable at 0, which leaves its net
# out of repair. It is freed for the repair alone, so that it gets a buffer
# tree like any other net of that fanout.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
detailed_placement
check_placement

save_stage 3_3_place

# REPORTS
source $flow_root/common/placed_report.tcl
