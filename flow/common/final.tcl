source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
open_stage_corners 5_3_eco
read_constraints_after_tree
source $flow_root/$level/route.tcl

# CHECKS
check_placement
detailed_route -check_only -output_drc $stage_dir/reports/final_drc.rpt
set antennas [check_antennas -report_file $stage_dir/reports/final_antennas.rpt]

# Signal nets with pins to join and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}

# OUTPUTS
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
stage_report final

set handle [open $stage_dir/reports/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set handle [open $stage_dir/reports/final_summary.txt a]
puts $handle "router_violations $markers"
puts $handle "antenna_violations $antennas"
puts $handle "unrouted_nets $unrouted"
close $handle
puts "final: router_violations $markers"
puts "final: antenna_violations $antennas"
puts "final: unrouted_nets $unrouted"
