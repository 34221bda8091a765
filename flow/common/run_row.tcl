lassign $argv run level stage_dir note

proc read_pairs {path} {
    set pairs {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set pairs {*}$line }
    }
    close $handle
    return $pairs
}

set summary [read_pairs $stage_dir/reports/placed_summary.txt]
set handle [open $stage_dir/logs/3_1_global.log]
set overflow ""
regexp {Final overflow:\s+([0-9.]+)} [read $handle] -> overflow
close $handle
if {$overflow eq ""} { error "run_row: no final overflow in the global placement log" }

# Stage reached, setup WNS and TNS, hold WNS, overflow, router DRC count
# (none before routing), cell area and utilization.
puts [join [list $run $level placed \
    [dict get $summary setup_wns_ns] [dict get $summary setup_tns_ns] [dict get $summary hold_wns_ns] \
    $overflow - [dict get $summary cell_area_um2] [dict get $summary utilization_pct] "\"$note\""] ,]
