source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
open_stage_corners 3_3_place
set_dont_use $repair_dont_use
estimate_parasitics -placement

# CLOCK TREE
source $flow_root/$level/clock.tcl

# Liberty's fanout limit of 8 holds on clock nets too.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [llength [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]]
        if {$loads > 8} { error "cts: [$inst getName] drives $loads clock pins" }
    }
}

# REPAIR
read_constraints_after_tree
estimate_parasitics -placement
source $flow_root/common/hold_margin.tcl
repair_timing -setup -setup_margin $setup_margin
repair_timing_hold

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 4_1_cts
stage_report 4_1_cts
