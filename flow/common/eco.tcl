source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
source $flow_root/common/hold_margin.tcl
open_stage_corners 5_2_route
read_constraints_after_tree
set_dont_use $repair_dont_use
source $flow_root/$level/route.tcl
extract_corners 5_2_route

# Each instance's master and place before the edits.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# EDITS
set before [cell_states]
remove_fillers
global_route -start_incremental
source $flow_root/$level/eco.tcl
drivers_to_output_pins
detailed_placement
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set after [cell_states]

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires, so that the
# router takes it again from its new guides.
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed [llength [lmap name [dict keys $before] { if {![dict exists $after $name]} { set name } else continue }]]
puts "eco: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed, [dict size $touched] nets touched"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ROUTE
if {[dict size $touched]} {
    detailed_route_with_antennas $stage_dir/reports/5_3_eco_drc.rpt
}
check_antennas -report_file $stage_dir/reports/5_3_antennas.rpt

save_stage 5_3_eco

extract_corners 5_3_eco
stage_report 5_3_eco
