005 Partition from placement to GDS
===================================

The partition went from the placed database of run 004 through the clock
tree, global and detailed routing, the ECO stage and the GDS merge
(``make route-srr_partition gds-srr_partition views``). Timing is read at the
slow and the fast corner in one session from the tree on, with the port
budgets against the mean clock arrival once the tree stands.

Clock tree
----------

One tree from ``clk`` on the south edge, with leaf clusters of 8 at most,
since Liberty's fanout limit of 8 binds clock nets too. A buffer distance of
160 or 200 um between the tree's cells made the tree far deeper, so the
distance is left to the tree builder:

==========================  ===========  ============  ==========
Setting                     Path depth   Latency (ns)  Tree skew
==========================  ===========  ============  ==========
distance 160 um             16 to 18     2.49 to 2.67  184 ps
distance 200 um             16           2.43 to 2.54  110 ps
left to the builder         6 to 8       1.23 to 1.41  183 ps
==========================  ===========  ============  ==========

With half the latency the 5% derates cost half as much. The bound of
0.15 ns on skew is not met by the tree (183 ps, and the builder foresees
39 ps more from routing); the clock gates, 0.7 ns ahead of the flops, take
most of what ``report_clock_skew`` shows. The macros' clock pins come
0.27 ns before their read data flops, which gives the 6.98 ns read time
1.63 ns of slack.

Hold is repaired at the fast corner with a margin of 0.05 ns, and of
0.15 ns into the SRAMs, with the scan enable freed so that the shift paths
are repaired too (326 hold buffers).

Global route
------------

With the adjustments 0.65 (Metal2), 0.5 (Metal3) and 0.15 above, four gcell
edges stayed over the adjusted capacity, all in one spot of
``u_bank_ctrl``'s select logic (a22oi and a221oi cells) at
(331, 1094) um::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (331.2, 1094.4) (360.0, 1123.2) um: 98% of what detailed routing can fill

Metal2 at 0.6 left one or two. More rounds of the router changed nothing,
since it stops once the rest fits the free tracks. A site of padding on
each side of the AND-OR cells before legalization cleared it (0/0/0).

Layers
------

The first routed database (005a) used Metal5 for 54 mm of signal wire.
The top then could not route east-west (run 006), so the partition keeps
its signals on Metal2 to Metal4 and leaves Metal5 to its straps and to the
top. Metal3 then takes all the east-west wiring and is adjusted by 0.15
alone. Metal5 signal wire is now 0.

=========================  ===========  ===========
Figure                     005a         005b
=========================  ===========  ===========
Signal layers              Metal2-5     Metal2-4
Global overflow            0            0
Router violations          0            0
Antenna violations         0            0
Setup WNS, slow / fast     1.124/2.251  1.086/2.252
Hold WNS, slow / fast      0.263/0.079  0.262/0.079
TNS setup / hold           0 / 0        0 / 0
Cell area after ECO        313,566 um2  312,561 um2
Utilization after ECO      59.6%        59.4%
=========================  ===========  ===========

After the tree and repair the partition holds 311,442 um2 of cells,
59.2% of its free core against the 62% target. The ECO stage added 56 hold
buffers on extracted wires and rerouted 126 nets without a violation.
Each view was written in its own session with one corner loaded, from the
constraints without the driving cells; the fast view gives a clock tree
delay of 0.50 to 0.78 ns against 1.17 to 1.68 ns in the slow one.

Not checked here: sign-off itself, clock slew at the typical corner (the
tree aims at 84 ps at the slow one), the shift mode's setup, IR drop and the
kit's DRC and LVS decks on the GDS.
