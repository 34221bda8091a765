# From the clock tree on, every step times the slow and the fast corner
# together, so that setup and hold are both repaired.
set corners {slow fast}

proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ::cell_lib_$corner]
        foreach lib [set ::macro_lib_$corner] { read_liberty -corner $corner $lib }
        foreach block $::blocks {
            read_liberty -corner $corner $::env(FLOW_BLOCK_DIR)/$block/views/${block}_$corner.lib
        }
    }
}

proc open_stage_corners {name} {
    read_db $::stage_dir/$name.odb
    read_corner_views $::corners
    read_constraints
}

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again after it.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints
}

# SLACK BY CORNER
proc corner_slack {corner side} {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
    }
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    list $worst $total
}
