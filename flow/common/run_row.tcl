lassign $argv run level stage_dir note

source [file join [file dirname [info script]] read_pairs.tcl]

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
