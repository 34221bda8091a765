lassign $argv partition_counts top_counts views_mk
set flow_root [file normalize [file join [file dirname [info script]] ..]]

# Cell growth from the clock tree and repair over the scan netlist. The
# area budget's 17.5% stands for the top. The partition takes what its
# routed layout added in run 007b (312,559 um2 over 281,209 um2 of
# synthesis and scan, 11.1%): with the budget's figure its outline came out
# at 59.4% against the 62% target.
set growth_srr_partition 0.111
set growth_srr_top 0.175
set ratio 2.2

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

proc macro_size {name} {
    set handle [open [file join [file dirname $::views_mk] lef $name.lef]]
    set text [read $handle]
    close $handle
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} { error "outline: no SIZE in $name" }
    list $width $height
}

proc placed_area {counts growth} {
    expr {([dict get $counts cell_area_um2] + [dict get $counts scan_growth_um2]) * (1 + $growth)}
}

set partition [read_pairs $partition_counts]
set top [read_pairs $top_counts]
set part [setup_of srr_partition]
set plan [setup_of srr_top]
foreach name {partition_margin north_margin partition_channel window_gap window_pin_column south_strip utilization_target} {
    set $name [dict get $plan $name]
}
# Turned a quarter, a relabel macro is as wide as the kit's macro is tall.
lassign [macro_size [dict get $plan window_macro]] window_height window_width

# PARTITION
# Its cells at the target utilization, beside its four macros.
set partition_cells [placed_area $partition $growth_srr_partition]
set partition_area [expr {$partition_cells / [dict get $part utilization_target] + [dict get $partition macro_area_um2]}]

# TOP
# Height is the north margin, a partition and the south strip; width is 2.2
# times that, and holds two side margins, four partitions, two plain
# channels and the middle channel. First the top is sized so that its own
# cells fill its free area at the target:
#   ratio * height^2 = free + 4 * partition + relabel macros
set top_cells [placed_area $top $growth_srr_top]
set top_needed [expr {$top_cells / $utilization_target}]
set top_height [expr {sqrt(($top_needed + 4 * $partition_area + [dict get $top macro_area_um2]) / $ratio)}]
set partition_height [expr {$top_height - $north_margin - $south_strip}]
set partition_width [expr {$partition_area / $partition_height}]
set middle [expr {$ratio * $top_height - 2 * $partition_margin - 2 * $partition_channel - 4 * $partition_width}]

# The middle channel must still hold the turned relabel macros and a column
# for their pins. Where it would be narrower, it takes that width and the
# partitions grow taller, from
#   ratio * (north + H + strip) = 2 * side + 2 * channel + middle + 4 * area / H
set least [expr {$window_gap + $window_width + $window_pin_column}]
if {$middle < $least} {
    set middle $least
    set b [expr {$ratio * ($north_margin + $south_strip) - 2 * $partition_margin - 2 * $partition_channel - $middle}]
    set c [expr {-4 * $partition_area}]
    set partition_height [expr {(-$b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
    set partition_width [expr {$partition_area / $partition_height}]
    set top_height [expr {$north_margin + $partition_height + $south_strip}]
}
set top_width [expr {$ratio * $top_height}]
set top_free [expr {$top_width * $top_height - 4 * $partition_area - [dict get $top macro_area_um2]}]

# SITES AND ROWS
# Rounded up: the partition first, then the top around the rounded
# partitions, so that the middle channel keeps its least width.
proc sites {width margin} { expr {int(ceil(($width - 2 * $margin) / 0.48))} }
proc rows {height margin} { expr {int(ceil(($height - 2 * $margin) / 3.78))} }
set partition_sites [sites $partition_width [dict get $part core_margin_x]]
set partition_rows [rows $partition_height [dict get $part core_margin_y]]
set partition_die_width [expr {$partition_sites * 0.48 + 2 * [dict get $part core_margin_x]}]
set partition_die_height [expr {$partition_rows * 3.78 + 2 * [dict get $part core_margin_y]}]
set top_rows [rows [expr {$north_margin + $partition_die_height + $south_strip}] [dict get $plan core_margin_y]]
set top_die_height [expr {$top_rows * 3.78 + 2 * [dict get $plan core_margin_y]}]
set top_sites [sites [expr {max($ratio * $top_die_height, \
    2 * $partition_margin + 2 * $partition_channel + 4 * $partition_die_width + $middle)}] [dict get $plan core_margin_x]]
set top_die_width [expr {$top_sites * 0.48 + 2 * [dict get $plan core_margin_x]}]

set lines {}
lappend lines [format "partition placed cells     %9.0f um2 (synthesis and scan, +%.1f%%)" $partition_cells [expr {100 * $growth_srr_partition}]]
lappend lines [format "partition outline          %9.0f um2 (cells at target, four macros)" $partition_area]
lappend lines [format "partition                  %9.2f x %.2f um" $partition_width $partition_height]
lappend lines [format "top placed cells           %9.0f um2" $top_cells]
lappend lines [format "middle channel             %9.2f um (least %.2f)" $middle $least]
lappend lines [format "top                        %9.2f x %.2f um (%.3f mm2)" $top_width $top_height [expr {$top_width * $top_height / 1e6}]]
lappend lines [format "top free area              %9.0f um2" $top_free]
lappend lines [format "top utilization            %9.1f %%" [expr {100 * $top_cells / $top_free}]]
lappend lines [format "partition setup            core_sites %d core_rows %d (%.2f x %.2f um)" \
    $partition_sites $partition_rows $partition_die_width $partition_die_height]
lappend lines [format "top setup                  core_sites %d core_rows %d (%.2f x %.2f um, %.3f:1)" \
    $top_sites $top_rows $top_die_width $top_die_height [expr {$top_die_width / $top_die_height}]]
puts [join $lines \n]
