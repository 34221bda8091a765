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
    source $::platform_dir/setRC.tcl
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
