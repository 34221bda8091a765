# ECO 1: detailed routing of the patched top, with antenna repair. The
# stage is saved under the name of the top's last layout stage, so that the
# top's final stage reads it from the ECO's folder.
source [file join [file dirname [info script]] .. common session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
open_stage_corners e1_patch
read_constraints_after_tree
source $flow_root/$level/route.tcl

detailed_route_with_antennas $stage_dir/reports/e2_route_drc.rpt
check_antennas -report_file $stage_dir/reports/e2_antennas.rpt

save_stage 5_3_eco

extract_corners 5_3_eco
stage_report 5_3_eco
