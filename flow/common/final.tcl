source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl

# The final report times the typical corner too, as sign-off does.
set corners {slow typ fast}
set scenes {}
foreach mode $modes {
    foreach corner $corners { lappend scenes ${mode}_$corner }
}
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

# PARASITICS
# Each corner's extraction is written by OpenROAD from the DEF, in a session
# of its own, exactly as sign-off extracts it. The router's own extraction
# read up to 2% more capacitance on the top's long AXI nets, 0.17 ns on its
# worst path, so the final figures come from these files.
file mkdir $stage_dir/parasitics
foreach corner {slow typ fast} {
    set ::env(FLOW_CORNER) $corner
    set ::env(FLOW_SPEF) $stage_dir/parasitics/${level}_$corner.spef
    exec openroad -no_splash -threads 1 -exit $flow_root/common/parasitics.tcl \
        > $stage_dir/logs/parasitics_$corner.log 2>@1
}
foreach corner $corners {
    foreach mode $modes { read_spef -corner ${mode}_$corner $stage_dir/parasitics/${level}_$corner.spef }
}
stage_report final

# ENDPOINT SLACKS
# Each endpoint's worst setup and hold slack in every scene, to compare
# with sign-off's endpoint by endpoint.
set handle [open $stage_dir/reports/final_endpoints.tsv w]
foreach scene $scenes {
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
            puts $handle [join [list $scene $side [format %.4f [get_property $path_end slack]] \
                [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]] \t]
        }
    }
}
close $handle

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
