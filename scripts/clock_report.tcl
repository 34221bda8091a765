source $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)

# LIBRARIES
read_liberty [set cell_lib_$corner]
foreach lib [set macro_lib_$corner] { read_liberty $lib }

# NETLISTS AND PARASITICS
# Pairs of instance and SPEF file, with "." for the level's own.
foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
link_design $::env(CHECK_TOP)
foreach {instance spef} $::env(CHECK_SPEFS) {
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# CONSTRAINTS
# Each clock-path slew limit that the SDC sets is kept here as well, so that
# it can be held against every pin of the tree.
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lmap word $args { if {[string match -* $word]} continue else { set word } }]
        lassign $words value objects
        foreach object $objects {
            if {[catch {sta::object_type $object} type]} {
                set name [get_name [get_clocks $object]]
            } elseif {$type eq "Clock"} {
                set name [get_name $object]
            } else {
                continue
            }
            if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack -max

# CLOCK NETWORK
# Every leaf pin that carries a clock, antenna diodes included. The sinks
# are the clock pins of flops and macros among them.
set network {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    lappend network $pin
}

# INSERTION DELAY AND SKEW
# Latency is the late arrival of the rising edge at a sink less the clock's
# own source latency, and skew the spread of latencies in a group. The groups
# are the level's own flops, the flops of all partition instances, macros,
# and all sinks together, and the sinks that CHECK_NEW_SINKS matches (an
# ECO's new flops) once more.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    dict set source_late $name [get_property $source arrival_max_rise]
}
set groups {}
foreach pin $network {
    if {![get_property $pin is_register_clock]} continue
    set instance [$pin instance]
    set group [expr {[get_property $instance is_memory] ? "macros" :
        [string match u_part*/* [get_full_name $pin]] ? "partitions" : "flops"}]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set latency [expr {[get_property $pin arrival_max_rise] - [dict get $source_late $name]}]
        dict lappend groups "$name $group" [list $latency [get_full_name $pin]]
        dict lappend groups "$name all" [list $latency [get_full_name $pin]]
        if {$::env(CHECK_NEW_SINKS) ne "" && [string match $::env(CHECK_NEW_SINKS) [get_full_name $pin]]} {
            dict lappend groups "$name new" [list $latency [get_full_name $pin]]
        }
    }
}
dict for {key sinks} $groups {
    lassign $key name group
    set sorted [lsort -real -index 0 $sinks]
    lassign [lindex $sorted 0] low earliest
    lassign [lindex $sorted end] high latest
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
    puts [format "CLOCK %s %s sinks %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f skew %.3f earliest %s latest %s" \
        $name $group [llength $sinks] $low $mean $high [expr {$high - $low}] $earliest $latest]
}

# SLEW ON THE TREE
set report [open $::env(CHECK_REPORT) w]
set worst {}
set over 0
foreach pin $network {
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
        if {[dict exists $::clock_path_limits $name] && $slew > [dict get $::clock_path_limits $name]} {
            incr over
            puts $report [format "over %s %.3f limit %.3f %s" $name $slew [dict get $::clock_path_limits $name] [get_full_name $pin]]
        }
    }
}
close $report
puts "NETWORK pins [llength $network]"
dict for {name item} $worst {
    lassign $item slew pin
    set limit none
    if {[dict exists $::clock_path_limits $name]} { set limit [format %.3f [dict get $::clock_path_limits $name]] }
    puts [format "SLEW %s max %.3f limit %s pin %s" $name $slew $limit $pin]
}
puts "SLEW over $over"
