set corner $::env(HANDOFF_CORNER)
source $::env(HANDOFF_TECH_VIEWS)

source [file join [file dirname [info script]] handoff_layout.tcl]

# CLOCKS, CASE ANALYSIS AND LOADS
# Only these lines of the mode's SDC are taken. The port budgets are left
# out, so that each port is timed from or to its clock pin alone, as a
# Liberty arc is. The pins in HANDOFF_FREE keep no case analysis, as in the
# mode's views.
set free_pins $::env(HANDOFF_FREE)
set freed {}
set handle [open $::env(HANDOFF_SDC)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\w+)\]\s*$} $line -> port] && $port in $free_pins} {
        lappend freed $port
        continue
    }
    # One clock a port, as the views have them
    if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+(.*)\[get_ports\s+\{([^\}]+)\}\]\s*$} $line -> name options ports]} {
        foreach port $ports {
            eval create_clock -name [expr {$port eq [lindex $ports 0] ? $name : "${name}_$port"}] $options \[get_ports $port\]
        }
        continue
    }
    if {[regexp {^\s*(create_clock|set_case_analysis|set_load)\s} $line]} { eval $line }
}
close $handle
foreach port $free_pins {
    if {$port ni $freed} { error "$::env(HANDOFF_SDC) holds no case analysis on $port" }
}
set_propagated_clock [all_clocks]

set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}

# PROBES
# Each probe is a port, its clock pin and the kind of arc to measure. The
# ports of one clock at a time get a delay of zero against it, so that no
# path is launched from another clock.
source $::env(HANDOFF_PROBES)

# A search gives the worst path of each path group, not the worst first,
# and a reset pin reaches both the recovery checks' group and the clock's,
# so the worst figure of all is taken. A path end lives only until the next
# search, so its figures are taken at once.
proc worst {side figure args} {
    set values [lmap end [find_timing_paths -path_delay $side {*}$args] { $end $figure }]
    if {![llength $values]} { return {} }
    if {$figure eq "slack" || $side eq "min"} {
        return [tcl::mathfunc::min {*}$values]
    }
    tcl::mathfunc::max {*}$values
}

proc report_probe {port clock_pin kind value} {
    puts "probe $port $clock_pin $kind [expr {$value eq {} ? {none} : [format %.4f [expr {$value * 1e9}]]}]"
}

foreach clock_pin [lsort -unique [lmap {port pin kind} $probes { set pin }]] {
    set clock [dict get $clock_of $clock_pin]
    set period [get_property [get_clocks $clock] period]
    set inputs {}
    set outputs {}
    foreach {port pin kind} $probes {
        if {$pin ne $clock_pin} continue
        if {$kind in {output free_output}} { lappend outputs $port } else { lappend inputs $port }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    if {[llength $inputs]} { set_input_delay 0 -clock $clock [get_ports $inputs] }
    if {[llength $outputs]} { set_output_delay 0 -clock $clock [get_ports $outputs] }

    # DELAYS
    # A model's delay arcs carry no on-chip variation, since the level
    # above derates them as it derates a cell. They are measured without.
    unset_timing_derate
    foreach {port pin kind} $probes {
        if {$pin ne $clock_pin} continue
        switch $kind {
            output {
                report_probe $port $pin output_late [worst max data_arrival_time -from [get_clocks $clock] -to [get_ports $port]]
                report_probe $port $pin output_early [worst min data_arrival_time -from [get_clocks $clock] -to [get_ports $port]]
            }
            free_output {
                report_probe $port $pin free [worst max data_arrival_time -from [get_clocks $clock] -to [get_ports $port]]
            }
        }
    }

    # CHECKS
    # Setup and hold arcs are the margins inside the level, with its
    # derates.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach {port pin kind} $probes {
        if {$pin ne $clock_pin} continue
        switch $kind {
            setup {
                set slack [worst max slack -from [get_ports $port] -to [get_clocks $clock]]
                report_probe $port $pin setup [expr {$slack eq {} ? {} : $period * 1e-9 - $slack}]
            }
            hold {
                set slack [worst min slack -from [get_ports $port] -to [get_clocks $clock]]
                report_probe $port $pin hold [expr {$slack eq {} ? {} : -$slack}]
            }
            free_input {
                report_probe $port $pin free [worst max slack -from [get_ports $port] -to [get_clocks $clock]]
            }
        }
    }

    if {[llength $inputs]} { unset_input_delay -clock $clock [get_ports $inputs] }
    if {[llength $outputs]} { unset_output_delay -clock $clock [get_ports $outputs] }
}
puts "probes done"
