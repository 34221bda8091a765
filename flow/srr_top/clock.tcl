# CLOCK TREES
# core_clk from its south pin and axi_clk from the west edge. The tree
# builder takes each partition's clock pin at the insertion delay that its
# timing view states, so the top's own flops are clocked as late as the
# partitions' flops.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -sink_clustering_size 8 -buf_list $clock_buffers
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_buffers -max_skew 0.15
report_cts -out_file $stage_dir/reports/4_1_cts_tree.rpt

# AXI CLOCK
# axi_clk is core_clk divided outside the block, and the two are timed
# together. Its own tree drives only the AXI registers and would clock them
# about 1.2 ns before the core registers, which the tree builder holds to the
# partitions' insertion delay. Buffers at its root, kept from later repair,
# bring its mean arrival to that of the top's core registers at the slow
# corner.
estimate_parasitics -placement
set ::clock_tree_built 1
set core_arrival [mean_clock_arrival core_clk func_slow]
set axi_buffers {}
while {[set axi_lag [expr {$core_arrival - [mean_clock_arrival axi_clk func_slow]}]] > 0.05} {
    if {[llength $axi_buffers] == 40} { error "clock: axi_clk still [format %.3f $axi_lag] ns early after 40 buffers" }
    set port_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
    lappend axi_buffers [insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name axi_clk_delay -net_name axi_clk_delay]
    estimate_parasitics -placement
}
foreach buffer $axi_buffers { set_dont_touch $buffer }
foreach scene {func_slow func_fast} {
    puts [format "clock: %s core_clk at %.3f ns, axi_clk at %.3f ns, %d buffers at the axi_clk root" $scene \
        [mean_clock_arrival core_clk $scene] [mean_clock_arrival axi_clk $scene] [llength $axi_buffers]]
}

# RELABEL MACROS
# Their read data is registered at the pins with about 1 ns to spare, so a
# macro's clock pin must not come later than the flops that capture its
# data. The tree puts both on one branch; this holds it to that.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
foreach macro [get_cells -hierarchical -filter "ref_name == $window_macro"] {
    set macro_arrival [clock_arrival [get_pins [get_full_name $macro]/A_CLK]]
    set capture {}
    foreach flop [get_cells -hierarchical "[string map {.u_macro {}} [get_full_name $macro]].read_data*"] {
        lappend capture [clock_arrival [get_pins [get_full_name $flop]/CLK]]
    }
    if {![llength $capture]} { error "clock: no read data flops beside [get_full_name $macro]" }
    set latest [tcl::mathfunc::max {*}$capture]
    set earliest [tcl::mathfunc::min {*}$capture]
    puts [format "clock: %s at %.3f ns, its read data flops at %.3f to %.3f ns" \
        [get_full_name $macro] $macro_arrival $earliest $latest]
    if {$macro_arrival > $earliest + 0.05 || $macro_arrival < $latest - 0.15} {
        error "clock: [get_full_name $macro] is not balanced with the flops that capture its read data"
    }
}
