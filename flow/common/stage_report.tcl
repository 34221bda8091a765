# Timing in every scene, limits, area and the clock tree of a stage, as
# reports and a summary of key and value lines.
proc stage_report {stage} {
    set reports $::stage_dir/reports
    set summary [dict create level $::level stage $stage]

    # TIMING
    set setup_wns ""
    set hold_wns ""
    foreach scene $::scenes {
        lassign [scene_slack $scene max] wns tns
        lassign [scene_slack $scene min] scene_hold_wns hold_tns
        dict set summary setup_wns_${scene}_ns [format %.3f $wns]
        dict set summary setup_tns_${scene}_ns [format %.3f $tns]
        dict set summary hold_wns_${scene}_ns [format %.3f $scene_hold_wns]
        dict set summary hold_tns_${scene}_ns [format %.3f $hold_tns]
        if {$setup_wns eq "" || $wns < $setup_wns} { set setup_wns $wns }
        if {$hold_wns eq "" || $scene_hold_wns < $hold_wns} { set hold_wns $scene_hold_wns }
        report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
            -digits 3 > $reports/${stage}_setup_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
            -digits 3 > $reports/${stage}_hold_$scene.rpt
    }
    dict set summary setup_wns_ns [format %.3f $setup_wns]
    dict set summary hold_wns_ns [format %.3f $hold_wns]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_clock_skew -digits 3 > $reports/${stage}_clock.rpt
    report_clock_skew -hold -digits 3 >> $reports/${stage}_clock.rpt
    report_clock_latency -digits 3 >> $reports/${stage}_clock.rpt

    set handle [open $reports/${stage}_limits.rpt]
    set limit_lines [llength [regexp -all -inline -line {\(VIOLATED\)} [read $handle]]]
    close $handle
    dict set summary limit_violations $limit_lines

    # AREA
    # Standard cells apart from fillers, over the core less macros and
    # hardened blocks.
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set tree_cells 0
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
        if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} { incr tree_cells }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    dict set summary cells $cells
    dict set summary clock_tree_cells $tree_cells
    dict set summary cell_area_um2 [format %.0f $cell_area]
    dict set summary utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]

    set handle [open $reports/${stage}_summary.txt w]
    dict for {key value} $summary { puts $handle "$key $value" }
    close $handle
    dict for {key value} $summary { puts "$stage: $key $value" }
}
