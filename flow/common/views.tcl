source [file join [file dirname [info script]] session.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_VIEW_MODE)
set views $stage_dir/views
file mkdir $views

# The functional views keep the names that the level above reads.
set view [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_db $stage_dir/final.odb
read_liberty [set cell_lib_$corner]
foreach lib [set macro_lib_$corner] { read_liberty $lib }

# CONSTRAINTS
# The driving cells name the slow library and would count into every arc
# of the view, so the view is written from a copy without them.
# The pins in FLOW_VIEW_FREE lose their case analysis in the copy, so that
# the view carries the arcs that the layout has from them.
# A clock on several ports is written as one clock a port, the first
# keeping its name. The writer gives a clock's arcs to its first port alone
# and times the paths from the others at its largest clock slew (2.5 ns),
# which put the top's AXI arcs 0.6 ns late at the slow corner.
set free_pins $::env(FLOW_VIEW_FREE)
set freed {}
set lines {}
set handle [open $::env(FLOW_SDC)]
foreach line [split [read $handle] \n] {
    set command [string trim $line]
    if {[string match set_driving_cell* $command]} continue
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+(.*)\[get_ports\s+\{([^\}]+)\}\]$} $command -> name options ports]
            && [llength $ports] > 1} {
        foreach port $ports {
            set clock [expr {$port eq [lindex $ports 0] ? $name : "${name}_$port"}]
            lappend lines "create_clock -name $clock $options\[get_ports $port\]"
        }
        continue
    }
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+(\w+)\]$} $command -> port] && $port in $free_pins} {
        lappend freed $port
        continue
    }
    lappend lines $line
}
close $handle
foreach port $free_pins {
    if {$port ni $freed} { error "$::env(FLOW_SDC) holds no case analysis on $port to lift" }
}
set view_sdc $views/$view.sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle

# The corner's own extraction, as sign-off reads it. The flow's final.spef
# holds the nominal capacitance and the estimate's cut resistance, which
# left the fast view's hold checks up to 0.06 ns short of the layout.
read_spef $stage_dir/parasitics/${level}_$corner.spef
set clock_tree_built 1
read_sdc $view_sdc

# VIEWS
write_timing_model -library_name $view $views/$view.lib
# The abstract keeps the block's shapes, not whole layers, so that the
# level above can route between its straps. The writer's merged
# obstructions cover the inner end of every pin, and the level above keeps
# only the least spacing from them, so they are cleared around each pin and
# grown around the block's wide metal (runs 009b, 010b and 010e).
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $views/${level}_merged.lef
    exec python3 $flow_root/common/abstract_clearance.py --lef $views/${level}_merged.lef \
        --tech-lef $tech_lef --gds $stage_dir/final.gds --topcell $level \
        --layer-map $platform_dir/sg13g2.map --out $views/$level.lef >@ stdout 2>@ stderr
}

# OWN FIRST LINE
# The views are committed under views/ as they are, so each names the make
# targets that write and copy it in place of the writer's own first line.
set written [list $views/$view.lib {/* } { */}]
if {$corner eq "slow" && $mode eq "func"} { lappend written $views/$level.lef {# } {} }
foreach {path open close} $written {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    if {[string match *generated-by:* [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    set handle [open $path w]
    puts $handle "${open}$::env(FLOW_VIEWS_NOTE); do not edit.$close"
    puts $handle [join $lines \n]
    close $handle
}

