source $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)

# LIBRARIES
read_liberty [set cell_lib_$corner]
foreach lib [set macro_lib_$corner] { read_liberty $lib }

# NETLISTS
# Every partition instance links to the partition's own netlist, so the
# design is timed flat.
foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
link_design srr_top
puts "FLAT partition_instances [llength [get_cells -quiet $::env(CHECK_INSTANCES)]]"

# PARASITICS
# Pairs of instance and SPEF file, with "." for the top's own.
set spefs $::env(CHECK_SPEFS)
foreach {instance spef} $spefs {
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# CONSTRAINTS
# With a built tree the port budgets count from the mean clock arrival, as
# in sign-off, and every clock is propagated.
if {$::env(CHECK_PROPAGATED)} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_PROPAGATED)} { set_propagated_clock [all_clocks] }

# FIGURES
puts "FLAT setup_wns [format %.3f [sta::worst_slack -max]]"
puts "FLAT setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts "FLAT hold_wns [format %.3f [sta::worst_slack -min]]"
puts "FLAT hold_tns [format %.3f [sta::total_negative_slack -min]]"

# ANNOTATION
# A driver without parasitics counts only if it has a load. Unread ports
# and unused macro outputs have none.
proc loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] }
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr count }
        }
        $edges finish
    }
    return $count
}

set unannotated {}
set partial 0
if {[llength $spefs]} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        error "flat_timing: no count of unannotated drivers in:\n$annotation"
    }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "whole" : "part"}]
        } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name] && [loads $name]} {
            lappend unannotated $name
        }
    }
    puts "FLAT unannotated_loaded_drivers [llength $unannotated]"
    puts "FLAT partly_annotated_drivers $partial"
}

# PATHS
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 10 -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -violators -max_delay -min_delay -recovery -removal -max_count 20 >> $report
set handle [open $report a]
foreach name $unannotated { puts $handle "unannotated driver with loads: $name" }
close $handle

# SCAN ENABLE
# With scan_en free, its paths to the scan enable of every scan flop and
# clock gate. Each check gives the count of pins reached, up to ten pins
# that no path reaches and its ten worst paths, with the arrival at the port,
# all between section lines that count the records.
if {[info exists ::env(CHECK_SCAN_ENABLE)] && $::env(CHECK_SCAN_ENABLE) ne ""} {
    proc ns {time} { format %.3f [sta::time_sta_ui $time] }

    set port [get_ports $::env(CHECK_SCAN_ENABLE)]
    set enables [get_pins -quiet -hierarchical */SCE]
    set records 0
    puts "SECTION scan_enable begin"
    set cells {}
    foreach pin $enables { dict incr cells [get_property [$pin instance] ref_name] }
    dict for {cell count} $cells {
        puts "ENABLE pins $cell $count"
        incr records
    }
    foreach clock [all_clocks] {
        puts "ENABLE clock [get_name $clock] [ns [$clock period]]"
        incr records
    }

    foreach {check delay} {setup max hold min} {
        set ends {}
        if {[llength $enables]} {
            set ends [find_timing_paths -from $port -to $enables -path_delay $delay \
                -group_path_count [llength $enables] -endpoint_path_count 1 -sort_by_slack]
        }
        set reached {}
        foreach end $ends { dict set reached [get_full_name [$end pin]] 1 }
        puts "ENABLE reached $check [dict size $reached]"
        incr records
        set unreached 0
        foreach pin $enables {
            if {$unreached == 10} break
            if {![dict exists $reached [get_full_name $pin]]} {
                puts "UNREACHED $check [get_full_name $pin]"
                incr unreached
                incr records
            }
        }
        set rank 0
        foreach end [lrange $ends 0 9] {
            set start [[$end path] start_path]
            puts [join [list PATH $check [incr rank] [ns [$end slack]] [ns [$start arrival]] [$end end_transition] \
                [get_full_name [$end pin]] [get_property [[$end pin] instance] ref_name]] \t]
            incr records
        }
        if {[llength $ends]} {
            report_checks -from $port -to $enables -path_delay $delay -digits 3 -fields {slew cap fanout} >> $report
        }
    }
    puts "SECTION scan_enable end $records"
}
