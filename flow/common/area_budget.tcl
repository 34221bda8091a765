lassign $argv level counts_file output
set flow_root [file normalize [file join [file dirname [info script]] ..]]

# The clock tree and timing repair add 15 to 20% to the placed cell area.
set growth 0.175

source [file join [file dirname [info script]] read_pairs.tcl]

proc setup_of {name} {
    set child [interp create]
    $child eval [list source [file join $::flow_root $name setup.tcl]]
    set values {}
    foreach variable [$child eval {info globals}] {
        if {![$child eval [list array exists $variable]]} {
            dict set values $variable [$child eval [list set $variable]]
        }
    }
    interp delete $child
    return $values
}

set counts [read_pairs $counts_file]
set setup [setup_of $level]
foreach key {cells flops cell_area_um2 scan_growth_um2 macro_area_um2} {
    if {![dict exists $counts $key]} { error "area_budget: $counts_file has no $key" }
}

# FREE AREA
# Utilization is cell area over the core less its macros, with a hardened
# block counted as a macro.
set die_area [expr {[dict get $setup die_width] * [dict get $setup die_height]}]
set block_area 0.0
if {[dict get $counts blocks] > 0} {
    set partition [setup_of srr_partition]
    set block_area [expr {[dict get $counts blocks] * [dict get $partition die_width] * [dict get $partition die_height]}]
}
set free_area [expr {$die_area - [dict get $counts macro_area_um2] - $block_area}]
set target [dict get $setup utilization_target]

set synthesized [dict get $counts cell_area_um2]
set scanned [expr {$synthesized + [dict get $counts scan_growth_um2]}]
set placed [expr {$scanned * (1 + $growth)}]
set needed_free [expr {$placed / $target}]

set lines {}
lappend lines [format "%-34s %s" level $level]
lappend lines [format "%-34s %d" cells [dict get $counts cells]]
lappend lines [format "%-34s %d (%.1f%% of cells)" flops [dict get $counts flops] \
    [expr {100.0 * [dict get $counts flops] / [dict get $counts cells]}]]
lappend lines [format "%-34s %d" clock_gates [dict get $counts clock_gates]]
lappend lines [format "%-34s %.0f" synthesized_cell_area_um2 $synthesized]
lappend lines [format "%-34s %.0f" with_scan_flops_um2 $scanned]
lappend lines [format "%-34s %.0f (+%.1f%% tree and repair)" projected_placed_area_um2 $placed [expr {100 * $growth}]]
lappend lines [format "%-34s %.0f x %.0f = %.0f" outline_um2 [dict get $setup die_width] [dict get $setup die_height] $die_area]
lappend lines [format "%-34s %.0f macros, %.0f blocks" fixed_area_um2 [dict get $counts macro_area_um2] $block_area]
lappend lines [format "%-34s %.0f" free_area_um2 $free_area]
lappend lines [format "%-34s %.1f%% (target %.0f%%)" projected_utilization [expr {100 * $placed / $free_area}] [expr {100 * $target}]]
lappend lines [format "%-34s %.0f" free_area_at_target_um2 $needed_free]
lappend lines [format "%-34s %.0f" outline_at_target_um2 [expr {$needed_free + $die_area - $free_area}]]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
