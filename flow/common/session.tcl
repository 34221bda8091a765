set flow_root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(FLOW_LEVEL)
set stage_dir [file normalize $::env(FLOW_STAGE_DIR)]
file mkdir $stage_dir/reports
source $::env(FLOW_VIEWS)
source $flow_root/$level/setup.tcl

# A hardened block is read from its committed views, which its own flow
# wrote.
set block_lef [lmap block $blocks { set _ $::env(FLOW_BLOCK_VIEWS)/$block.lef }]
set block_lib_slow [lmap block $blocks { set _ $::env(FLOW_BLOCK_VIEWS)/${block}_slow.lib }]

# VIEWS
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lef { read_lef $lef }
    foreach lef $::block_lef { read_lef $lef }
}

proc read_timing_views {} {
    read_liberty $::cell_lib_slow
    foreach lib $::macro_lib_slow { read_liberty $lib }
    foreach lib $::block_lib_slow { read_liberty $lib }
}

# Placed timing is read at the slow corner with 5% on-chip variation on
# cells and wires. The derate is set again after the constraints, so it holds
# whatever they say.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_wire_values [list {} [dict get $::capacitance_factors slow]]
}

# WIRE VALUES
# Every stage times the wires as sign-off does. Sign-off takes each cut's
# resistance from the technology LEF, where the platform's estimate has a
# tenth of it, and scales the nominal capacitance by 1.12 at the slow corner
# and 0.88 at the fast one. The estimate's per-length values are the
# platform's, scaled by the same factors.
set capacitance_factors {slow 1.12 typ 1.0 fast 0.88}

proc lef_cut_resistances {} {
    set cuts {}
    set layer_name ""
    set handle [open $::tech_lef]
    foreach line [split [read $handle] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer_name $name }
        if {[regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict set cuts $layer_name $ohms }
        }
    }
    close $handle
    return $cuts
}

proc platform_wire_values {} {
    set values {}
    set handle [open $::platform_dir/setRC.tcl]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
            lappend values [list -layer $layer] $ohms $farads
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
            lappend values [list $kind] $ohms $farads
        }
    }
    close $handle
    if {[llength $values] < 18} { error "wire values: [llength $values] values read from the platform's setRC.tcl" }
    return $values
}

# scene_factors: scene name and capacitance factor pairs; an empty scene
# name sets every scene.
proc set_wire_values {scene_factors} {
    source $::platform_dir/setRC.tcl
    dict for {cut ohms} [lef_cut_resistances] {
        set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    }
    foreach {scene factor} $scene_factors {
        set corner [expr {$scene eq "" ? {} : [list -corner $scene]}]
        foreach {target ohms farads} [platform_wire_values] {
            set capacitance [expr {$farads * $factor}]
            if {[lindex $target 0] eq "-layer"} {
                set_layer_rc {*}$target -resistance $ohms -capacitance $capacitance {*}$corner
            } else {
                set_wire_rc {*}$target -resistance $ohms -capacitance $capacitance {*}$corner
            }
        }
    }
}

# Cells that repair may not choose: those the platform bars, three-state
# drivers and antenna diodes.
set repair_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# STAGES
proc open_stage {name} {
    read_db $::stage_dir/$name.odb
    read_timing_views
    read_constraints
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# ROUTING
# Diodes from global routing follow its estimate. Where the detailed
# wiring breaks the ratio again (long Metal3 runs in the top's strip, and
# nets that the ECO reroutes, run 009), diodes go in beside those gates and
# the router runs again.
proc detailed_route_with_antennas {drc_report} {
    detailed_route -output_drc $drc_report -verbose 1
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 3} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $drc_report -verbose 1
        incr rounds
    }
}

# OUTPUT DRIVERS AT PINS
# The Liberty view of a block leaves out the wire from an output's last
# driver to its pin, so a buffer or delay cell that drives an output alone
# is moved onto its pin, and the wire stays inside the view's arcs. The
# legalizer then takes it to the nearest free site.
proc drivers_to_output_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set drivers [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $drivers] != 1} continue
        set inst [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} continue
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 10.0]} continue
        $inst setLocation $x $y
        incr moved
    }
    puts "drivers_to_output_pins: $moved cells moved"
}

# QUERIES
proc block_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc microns {dbu} { ord::dbu_to_microns $dbu }
