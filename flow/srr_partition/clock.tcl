# CLOCK TREE
# One tree from the clk pin on the south edge to the flops, clock gates and
# the four macros. Liberty's fanout limit of 8 binds clock nets too, so the
# leaves drive 8 pins at most. The buffer distance is left to the tree
# builder: 200 um between its cells doubled the depth and latency here.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -sink_clustering_size 8 -buf_list $clock_buffers
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_buffers -max_skew 0.15
report_cts -out_file $stage_dir/reports/4_1_cts_tree.rpt
