006 Top from placement to GDS
=============================

The top was laid out against the views of the routed partition (run 005):
tree, global and detailed routing, ECO and the GDS merge with the partition's
own GDS (``make route-srr_top gds-srr_top``).

Clock tree
----------

The tree builder takes each partition's clock pin at the insertion delay of
its timing view, so the top's flops are clocked about as late as the
partitions' flops: the partitions' pins at 0.29 to 0.68 ns plus 1.17 to
1.68 ns inside, the top's registers at up to 2.1 ns (slow). Each relabel
macro's clock pin hangs on the branch of its read data flops; the clock
step checks that and stops otherwise (seen to stop with the window moved)::

    clock: u_relabel.u_window_a.u_macro at 1.930 ns, its read data flops at 1.900 to 1.967 ns

axi_clk gets a tree of its own, 0.78 to 0.83 ns deep.

East-west nets
--------------

Partition pins for results, status, configuration and scan sit on the
partitions' south edges, and the logic that serves them in the middle
channel and at the west end. Counting nets whose pins lie on both sides of a
north-south line:

=========  ====  ====  =====  =====  =====  =====  =====
x (um)     400   800   1200   1530   1930   2300   2700
nets       163   267   255    294    339    259    156
=========  ====  ====  =====  =====  =====  =====  =====

A 58 um strip gives about 186 tracks on Metal3 and Metal5 after the
adjustments, so the first global route failed::

    Total          492939        174271           35.35%            30 / 14 / 22513
    [INFO GRT-9011] Tightest area (1958.4, 57.6) (1987.2, 86.4) um: 269% of what detailed routing can fill; 2.4% of the die is above 100%.

Fixes, one run each (global route only):

======  ==============================================================  =========
Run     Change                                                          Overflow
======  ==============================================================  =========
006a    none (abstract closes every used layer over the partition)      22,513
006b    partition signals on Metal2-4, abstract with its own shapes,    3,311
        Metal5 over the partitions free between straps, Metal3 at 0.15
006c    south strip 58 to 110 um (outline 3,584.64 x 1,629.18 um,       4, then
        2.200:1, 5.84 mm2)                                              1,177
006d    no repair on global routes                                      3
======  ==============================================================  =========

In 006c the first route left 4 tracks, but the hold buffers that the repair
on global routes put on the timestamp inputs landed in the 10 um north
margin (tightest area at (1282, 1598) um, 135%). The top therefore repairs
only after the tree and in the ECO on extracted wires. The last 3 tracks are
over the adjusted capacity where free tracks remain, in the strip beside
``u_part1`` (106%), and detailed routing closed them.

Results
-------

==========================  ===========
Figure                      006d
==========================  ===========
Setup WNS slow / fast       0.884 / 2.160 ns
Hold WNS slow / fast        0.276 / 0.033 ns
TNS setup / hold            0 / 0
Router violations           0
Antenna violations          0
Cell area after tree        155,521 um2 (15.9%)
Cell area after ECO         156,697 um2 (16.0%)
Wire on Metal5, TopMetal1   413 mm, 18 mm
==========================  ===========

The worst setup path is ``ts1_pixel[8]`` into ``u_part1``'s pin flop, and the
worst hold ``ts0_pixel[4]`` into ``u_part0``. Hold after detailed routing was
-0.074 ns at the fast corner; the ECO added 81 hold buffers and rerouted 227
nets clean. The utilization miss is that of run 002, now against a larger
core.

Not checked: the taller outline against the floorplan checks and the
documents, flat timing across the levels (the top crosses the partitions on
Metal5, which their views do not see), the TopMetal2 spacing rule, and
sign-off.
