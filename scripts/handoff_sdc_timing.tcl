set corner $::env(HANDOFF_CORNER)
set sdc [file normalize $::env(HANDOFF_SDC)]
source $::env(HANDOFF_TECH_VIEWS)

source [file join [file dirname [info script]] handoff_layout.tcl]

# CONSTRAINTS
# The flow's SDC is read after the clock tree, as sign-off reads it. A
# stand-alone SDC is read with every other file barred and the clock-arrival
# commands stubbed out, so that a hand-off that still leans on the sign-off
# installation fails here instead of reading it.
set clock_tree_built 1
if {$::env(HANDOFF_STANDALONE)} {
    rename source source_unchecked
    proc source {args} {
        set path [file normalize [lindex $args end]]
        if {$path ne $::sdc} { error "the stand-alone SDC sources $path" }
        uplevel 1 [list source_unchecked {*}$args]
    }
    foreach command {at_mean_arrival mean_clock_arrival} {
        proc $command {args} "error {the stand-alone SDC calls $command}"
    }
    read_sdc $sdc
    if {[namespace exists ::clock_arrival]} { error "the stand-alone SDC loaded the sign-off clock-arrival procedures" }
} else {
    read_sdc $sdc
    foreach clock [all_clocks] {
        set value [at_mean_arrival [get_name $clock]]
        set pin [expr {[dict exists $value -reference_pin] ? [get_full_name [dict get $value -reference_pin]] : "none"}]
        puts "reference [get_name $clock] $pin"
    }
}
set_propagated_clock [all_clocks]

# PORT SLACKS
# Worst setup and hold slack from each input and to each output; clock
# sources carry no port budget and are left out.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

# A search gives the worst path of each path group, not the worst first.
proc worst_slack {side direction port} {
    set slacks [lmap end [find_timing_paths -path_delay $side $direction $port] { $end slack }]
    if {![llength $slacks]} { return none }
    format %.6f [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
}

foreach {ports direction} [list [all_inputs] -from [all_outputs] -to] {
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_sources} continue
        puts "slack $name setup [worst_slack max $direction $port]"
        puts "slack $name hold [worst_slack min $direction $port]"
    }
}
puts "slacks done"
