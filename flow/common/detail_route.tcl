source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
open_stage_corners 5_1_grt
read_constraints_after_tree
source $flow_root/$level/route.tcl

# DETAILED ROUTE
detailed_route_with_antennas $stage_dir/reports/5_2_route_drc.rpt
check_antennas -report_file $stage_dir/reports/5_2_antennas.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_2_route

extract_corners 5_2_route
stage_report 5_2_route
