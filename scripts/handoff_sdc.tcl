set corner $::env(HANDOFF_CORNER)
set flow_sdc $::env(HANDOFF_FLOW_SDC)
set arrival $::env(HANDOFF_ARRIVAL)
source $::env(HANDOFF_TECH_VIEWS)

source [file join [file dirname [info script]] handoff_layout.tcl]

# CONSTRAINTS
# The flow's SDC is run one command at a time, as read_sdc would, after the
# clock tree. Each command is written out again with the port budgets that
# the sign-off clock-arrival procedures found on this layout in place of its variables.
set clock_tree_built 1
set handle [open $flow_sdc]
set text [read $handle]
close $handle

proc resolved_text {value} {
    set words {}
    foreach {option argument} $value {
        switch -- $option {
            -clock { lappend words -clock [get_name [get_clocks $argument]] }
            -reference_pin { lappend words -reference_pin "\[get_pins {[get_full_name $argument]}\]" }
            default { error "the procedures gave an option that this script does not know: $option" }
        }
    }
    join $words
}

set lines {}
set resolved {}
set command {}
foreach line [split $text \n] {
    append command $line
    if {![info complete $command]} {
        append command \n
        continue
    }

    # CLOCK ARRIVAL
    if {[regexp {^\s*source\s+(\S+)\s*$} $command -> path]} {
        if {[file normalize $path] ne [file normalize $arrival]} {
            error "$flow_sdc sources $path, which a stand-alone SDC cannot hold"
        }
        uplevel #0 $command
        set command {}
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$} $command -> variable clock]} {
        uplevel #0 $command
        set value [set ::$variable]
        if {![dict size $resolved]} {
            lappend lines "# Clocks are propagated on the routed layout."
            lappend lines "set_propagated_clock \[all_clocks\]"
        }
        dict set resolved $variable [resolved_text $value]
        if {[dict exists $value -reference_pin]} {
            set pin [dict get $value -reference_pin]
            set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
            lappend lines "# Port budgets of $clock count from [get_full_name $pin],"
            lappend lines "# the register clock pin nearest the mean clock arrival, reached at\
                [format %.3f $latency] ns at the $corner corner."
        } else {
            lappend lines "# Port budgets of $clock count from its source: the procedures found no register of it."
        }
        set command {}
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $command]} {
        error "$flow_sdc calls the procedures in a form that this script does not resolve: $command"
    }

    # PLAIN COMMANDS
    uplevel #0 $command
    dict for {variable value} $resolved {
        set command [string map [list "{*}\$$variable" $value "{*}\${$variable}" $value] $command]
        if {[regexp "\\\$\\\{?$variable\\M" $command]} {
            error "$flow_sdc uses \$$variable other than as {*}\$$variable: $command"
        }
    }
    lappend lines $command
    set command {}
}
if {[string trim $command] ne {}} {
    error "$flow_sdc ends inside a command"
}

# CHECK AND WRITE
set body [join $lines \n]
foreach pattern {{^\s*source\M} {^[^#]*(at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\})}} {
    if {[regexp -line -- $pattern $body found]} {
        error "the written SDC still holds $found"
    }
}
set handle [open $::env(HANDOFF_OUT) w]
puts $handle "# $::env(HANDOFF_NOTE); do not edit."
puts -nonewline $handle $body
close $handle
puts "written $::env(HANDOFF_OUT)"
