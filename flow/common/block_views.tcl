# The kit's views, with each hardened block's Liberty of the same mode
# listed among the macros of its corner. A level's own timing views are
# written from these, so that their arcs run through the blocks.
source $::env(FLOW_KIT_VIEWS)
set block_view_mode [expr {$::env(FLOW_VIEW_MODE) eq "func" ? "" : "$::env(FLOW_VIEW_MODE)_"}]
foreach corner {slow typ fast} {
    foreach block $::env(FLOW_VIEW_BLOCKS) {
        lappend macro_lib_$corner [file join $::env(FLOW_BLOCK_VIEWS) ${block}_$block_view_mode$corner.lib]
    }
}
