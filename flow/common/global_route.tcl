source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
source $flow_root/common/hold_margin.tcl
open_stage_corners 4_1_cts
read_constraints_after_tree
set_dont_use $repair_dont_use
source $flow_root/$level/route.tcl

# GLOBAL ROUTE
# A first route gives the wires for the repair; the second, on the
# repaired placement, makes the guides for detailed routing.
global_route -verbose
if {$repair_on_global_routes} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin
    repair_timing_hold
}

# The AND-OR cells of wide selects have five pins in two sites and crowd
# Metal2 where they cluster. A site of room on each side spreads them.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_a222oi_1} -left 1 -right 1
detailed_placement
global_route -congestion_report_file $stage_dir/reports/5_1_congestion.rpt -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $stage_dir/reports/5_1_antennas.rpt

# FILL
# Fill cells alone: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 5_1_grt
estimate_parasitics -global_routing
stage_report 5_1_grt
