# Holds a routed level to what continuous integration asks of the flow's
# final reports: no unrouted net, no router DRC marker, no global-route
# overflow and no negative slack in any scene, unless signoff/pending lists
# the item as route_gate/LEVEL/ITEM. A missing figure fails.
lassign $argv level summary_file grt_log pending_file

source [file join [file dirname [info script]] read_pairs.tcl]

set summary [read_pairs $summary_file]
set pending {}
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^(route_gate/\S+)} $line -> key]} { lappend pending $key }
}
close $handle

# FIGURES
proc figure {key} {
    if {[dict exists $::summary $key]} { return [dict get $::summary $key] }
    return ""
}

# The overflow is the total of the last congestion report of global routing.
# An ECO routes globally only the nets that it touched, with no
# congestion report; its global overflow is then not measured, and the
# gate says so. The detailed routing's markers and opens still count.
set overflow ""
set overflow_note ""
if {[string match none:* $grt_log]} {
    set overflow_note [string range $grt_log 5 end]
} else {
    set handle [open $grt_log]
    set overflow ""
    set in_report 0
    foreach line [split [read $handle] \n] {
        if {[string match {*Final congestion report*} $line]} { set in_report 1 }
        if {$in_report && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
            set overflow $total
            set in_report 0
        }
    }
    close $handle
}

set items [list unrouted_nets [figure unrouted_nets] router_violations [figure router_violations]]
if {$overflow_note eq ""} { lappend items overflow $overflow }
set scenes 0
dict for {key value} $summary {
    if {[regexp {^(setup|hold)_wns_(.+)_ns$} $key -> side scene] && $scene ne ""} {
        lappend items ${side}_$scene $value
        incr scenes
    }
}
if {!$scenes} { lappend items slack "" }

# JUDGEMENT
set failed 0
foreach {item value} $items {
    set key route_gate/$level/$item
    if {$value eq ""} {
        set verdict FAIL
        set value "missing"
    } elseif {[regexp {^(setup|hold)_} $item]} {
        set verdict [expr {$value >= 0 ? "PASS" : "FAIL"}]
    } else {
        set verdict [expr {$value == 0 ? "PASS" : "FAIL"}]
    }
    if {$verdict eq "FAIL" && $value ne "missing" && $key in $pending} { set verdict PENDING }
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%-8s %-40s %s" $verdict $key $value]
}
if {$overflow_note ne ""} { puts [format "%-8s %-40s %s" "NOT RUN" route_gate/$level/overflow $overflow_note] }
puts "route_gate $level: [expr {$failed ? "FAIL, $failed items" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
