source $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)

# LIBRARIES
# The top alone takes the partition as its committed Liberty view, as
# sign-off times it.
read_liberty [set cell_lib_$corner]
foreach lib [set macro_lib_$corner] { read_liberty $lib }
if {$role eq "top"} { read_liberty $::env(CHECK_BLOCK_LIB) }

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
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "BOUNDARY wns setup [format %.3f [sta::worst_slack -max]]"
puts "BOUNDARY wns hold [format %.3f [sta::worst_slack -min]]"

proc field {text} { string map {\t { } \n { }} $text }

# BOUNDARY PATHS OF THE FLAT DESIGN
# Four classes of path across a partition boundary: register to register,
# top input port to register, register to top output port, each with setup
# and hold, and the resets into the partitions with recovery and removal.
# The data part of each path is walked from its startpoint, and every net
# that passes from one partition instance or the top to another gives a
# crossing at the instance pin of that net. The clock pins of the instances
# are left out, so that a path inside one partition is never counted for
# its clock.
if {$role eq "flat"} {
    set instances $::env(CHECK_INSTANCES)
    set boundary {}
    foreach instance $instances {
        foreach pin [get_pins -quiet $instance/*] {
            if {![sta::is_clock $pin]} { lappend boundary $pin }
        }
    }
    set registers [all_registers]
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    puts "BOUNDARY pins [llength $boundary]"
    puts "BOUNDARY registers [llength $registers]"

    # Inside an instance the net of a port carries the port's name.
    proc instance_pin {instance net} {
        set name $instance/[string range $net [string length $instance/] end]
        if {![string match $instance/* $net] || [get_pins -quiet $name] eq ""} {
            error "boundary_timing: net $net does not end at a pin of $instance"
        }
        return $name
    }
    set count $::env(CHECK_PATH_COUNT)

    set classes [list \
        register_register [list -from $registers -to $registers] {setup max hold min} \
        port_register [list -from $inputs -to $registers] {setup max hold min} \
        register_port [list -from $registers -to $outputs] {setup max hold min} \
        reset [list -to $registers] {recovery max removal min}]
    foreach {class ends_at checks} $classes {
        foreach {check delay} $checks {
            puts "SECTION paths $class $check begin"
            set ends [find_timing_paths -path_delay $delay {*}$ends_at -through $boundary \
                -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
            set rank 0
            foreach end $ends {
                if {$rank == $count} break
                set end_role [string map {" " _} [$end check_role]]
                set recovery [expr {$end_role in {recovery removal}}]
                if {$recovery != ($class eq "reset")} continue
                set start [get_full_name [get_property $end startpoint]]
                set pins [lreverse [[$end path] pins]]
                set names [lmap pin $pins { get_full_name $pin }]
                set first [lsearch -exact $names $start]
                if {$first < 0} { error "boundary_timing: startpoint $start is not on its own path" }

                set crossings {}
                set previous ""
                set previous_net ""
                foreach pin [lrange $pins $first end] name [lrange $names $first end] {
                    set owner .
                    foreach instance $instances {
                        if {[string match $instance/* $name]} { set owner $instance }
                    }
                    set net [expr {[$pin net] eq "NULL" ? "" : [get_full_name [$pin net]]}]
                    if {$previous ne "" && $owner ne $previous} {
                        if {$previous ne "."} { lappend crossings [instance_pin $previous $previous_net]:out }
                        if {$owner ne "."} { lappend crossings [instance_pin $owner $net]:in }
                    }
                    set previous $owner
                    set previous_net $net
                }
                if {![llength $crossings]} continue
                incr rank
                puts [join [list PATH $class $check $rank $end_role [format %.3f [get_property $end slack]] \
                    [field $start] [field [get_full_name [get_property $end endpoint]]] [field [join $crossings " "]]] \t]
            }
            puts "SECTION paths $class $check end $rank"
        }
    }
}

# THE SAME PATHS IN ONE LEVEL
# Each query names a startpoint or "-", the pins to pass and an endpoint,
# and gets the worst slack of the paths that match, or none. A startpoint
# pin stands for its whole register or macro.
proc object {name kind} {
    if {[string first / $name] < 0} {
        set found [get_ports -quiet $name]
    } else {
        set found [get_pins -quiet $name]
        if {$found ne "" && $kind eq "from"} { set found [get_cells -of_objects $found] }
    }
    if {$found eq ""} { error "boundary_timing: no pin or port $name" }
    return $found
}

if {$role ne "flat"} {
    set handle [open $::env(CHECK_QUERIES)]
    set queries [split [string trim [read $handle]] \n]
    close $handle
    puts "SECTION queries begin"
    set answered 0
    foreach query $queries {
        lassign [split $query \t] id delay from throughs to
        set options [list -path_delay $delay]
        if {$from ne "-"} { lappend options -from [object $from from] }
        foreach through [split $throughs " "] {
            if {$through ne "-"} { lappend options -through [object $through through] }
        }
        lappend options -to [object $to to]
        set ends [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            puts [join [list QUERY $id [format %.3f [get_property $end slack]] [string map {" " _} [$end check_role]] \
                [field [get_full_name [get_property $end startpoint]]] \
                [field [get_full_name [get_property $end endpoint]]]] \t]
        } else {
            puts [join [list QUERY $id none - - -] \t]
        }
        incr answered
    }
    puts "SECTION queries end $answered"
}
