# From the clock tree on, every step times the functional and the shift
# mode at the slow and the fast corner, so that setup and hold are repaired
# in all four scenes.
set corners {slow fast}
set modes {func shift}
set scenes {}
foreach mode $modes {
    foreach corner $corners { lappend scenes ${mode}_$corner }
}

proc mode_sdc {mode} {
    file join $::flow_root constraints ${::level}_$mode.sdc
}

proc read_corner_views {corners} {
    foreach corner $corners {
        set files [list [set ::cell_lib_$corner] {*}[set ::macro_lib_$corner]]
        foreach block $::blocks {
            lappend files $::env(FLOW_BLOCK_VIEWS)/${block}_$corner.lib
        }
        foreach file $files { read_liberty $file }
        dict set ::corner_libraries $corner $files
    }
}

proc read_mode_constraints {} {
    foreach mode $::modes {
        read_sdc -mode $mode [mode_sdc $mode]
        set_mode $mode
        set_timing_derate -early 0.95
        set_timing_derate -late 1.05
    }
    set_mode func
    set_wire_values [scene_wire_factors]
}

# Until the scenes stand, every scene takes the slow corner's wires.
proc scene_wire_factors {} {
    if {![info exists ::scenes_defined]} { return [list {} [dict get $::capacitance_factors slow]] }
    set pairs {}
    foreach mode $::modes {
        foreach corner $::corners { lappend pairs ${mode}_$corner [dict get $::capacitance_factors $corner] }
    }
    return $pairs
}

proc open_stage_corners {name} {
    read_db $::stage_dir/$name.odb
    read_corner_views $::corners
    read_mode_constraints
    foreach mode $::modes {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
        }
    }
    set ::scenes_defined 1
    set_wire_values [scene_wire_factors]
    set_mode func
}

# EXTRACTION
# One nominal extraction, written once for each corner with the corner's
# factor in the unit line, as sign-off writes its own, and read into the
# scenes of that corner.
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::rc_rules
    set folder $::stage_dir/parasitics
    file mkdir $folder
    write_spef $folder/${name}_nominal.spef
    foreach corner $::corners {
        set factor [dict get $::capacitance_factors $corner]
        set spef $folder/${name}_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $folder/${name}_nominal.spef > $spef
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $factor PF\$" $spef}]} { error "extract_corners: no unit line for $corner in $spef" }
        foreach mode $::modes { read_spef -corner ${mode}_$corner $spef }
    }
}

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again after it.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_mode_constraints
    add_output_hold_margins
}

# OpenSTA, which signs off, times hold at an output port from the launch
# clock's early source latency to the late one at the reference register,
# and credits none of the clock path that both share. The router's timer
# takes that off as common path, so the flow adds it back as a hold time
# outside the port.
proc add_output_hold_margins {} {
    set_mode func
    foreach {clock ports margin} $::output_hold_margins {
        set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $ports]
    }
}

# SLACK BY SCENE
proc scene_slack {scene side} {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
    }
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    list $worst $total
}
