003 Relabel macros in the middle channel
========================================

The two turned 1P 1,024 x 32 macros fill all but 55 um of the middle
channel's width, so where they stand along the channel decides where the
collect, relabel and point logic can go. Results enter at the partitions'
south edges and points leave at the south edge, while the timing controller
and ``ts_ready`` pins are at the north. The top was placed four ways, with the
RTL and outline of run 002.

The same runs showed rows of 4 to 10 um left in the side margins and plain
channels after the halos. No supply strap reaches them
(``PDN-0178 Remaining channel (769.4400, 52.7000) - (779.0400, 1572.7000) on
Metal1``), so they are dropped with ``cut_rows -row_min_width 20``.

=====  =========================  ===========  =====  ===========================================
Run    Macros                     Sliver rows  WNS    Worst path
=====  =========================  ===========  =====  ===========================================
003a   foot, above the strip      kept         0.636  ``u_window_b`` read to ``read_data[13]``
003b   foot, above the strip      dropped      0.668  reset synchronizer to ``u_part3/rst_n``
003c   head, level with the tops  kept         0.553  ``fraction_q[3]`` to ``product_q[21]``
004    head, level with the tops  dropped      1.020  ``u_window_b`` read to ``read_data[0]``
=====  =========================  ===========  =====  ===========================================

TNS was 0 and the overflow 0.098 to 0.100 in all four. The macros stay at
the head of the channel with the sliver rows dropped: it gave the best slack,
and it leaves the south half of the channel, next to the result and point
pins, to the logic. Its worst path is the macro's own read (7.63 ns to the
pin with the derate) into the register at its pins, which the plan budgets
at about 1.0 ns.

Each arrangement was placed once, with one seed, so the differences of 0.1 to
0.5 ns rank them only roughly. An earlier run
of the first arrangement read -1.50 ns on ``select_part`` to the macros'
address pins, with an older scan stitch and another repair of the scan
enable; it was not seen again once those changed.
