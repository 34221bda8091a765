estimate_parasitics -placement
set reports $stage_dir/reports
set block [ord::get_db_block]

# TIMING
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# WORST PATHS
# One line per endpoint, with the logic between the two registers counted
# in cells (buffers and inverters apart) to show where the RTL needs a stage.
proc path_cells {path_end} {
    set logic 0
    set buffers 0
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_port]} continue
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr buffers
        } else {
            incr logic
        }
    }
    list $logic $buffers
}

set handle [open $reports/placed_paths.txt w]
puts $handle [format "%8s %5s %5s  %-60s %s" slack cells bufs startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lassign [path_cells $path_end] logic buffers
    puts $handle [format "%8.3f %5d %5d  %-60s %s" [get_property $path_end slack] $logic $buffers \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $handle

# AREA
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_slgcp_* [$master getName]]} {
        incr gates
    } elseif {[$master isSequential]} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

# SCAN ENABLE
# The widest fanout of any net in the scan enable's tree of buffers and
# inverters.
proc tree_fanout {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set widest [llength $loads]
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set widest [expr {max($widest, [tree_fanout [$output getNet]])}]
            }
        }
    }
    return $widest
}
set enable_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]

set summary [dict create \
    level $level \
    setup_wns_ns [format %.3f $setup_wns] \
    setup_tns_ns [format %.3f $setup_tns] \
    hold_wns_ns [format %.3f $hold_wns] \
    cells $cells \
    flops $flops \
    clock_gates $gates \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_area_um2 [format %.0f $core_area] \
    utilization_pct [format %.1f [expr {100 * $utilization}]] \
    utilization_target_pct [format %.1f [expr {100 * $utilization_target}]] \
    scan_en_max_fanout $enable_fanout]
set handle [open $reports/placed_summary.txt w]
dict for {key value} $summary { puts $handle "$key $value" }
close $handle
dict for {key value} $summary { puts "placed: $key $value" }
