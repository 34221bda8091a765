009 Partition outline at 62%, no overflow at either level
=========================================================

The partition held 59.4% after the tree and repair (run 007b) because its
outline had been sized with the area budget's 17.5% growth over the scan
netlist, while the routed layout added 11.1%. The outline is now derived by
``make outline`` with the measured growth for the partition (the top keeps
the budget's figure). The RTL and the synthesized netlist are unchanged.

=======================  ======================  ======================
Item                     Run 007b                Run 009e
=======================  ======================  ======================
partition outline        754.08 x 1,508.22 um    760.32 x 1,459.08 um
partition core area      1,128,738 um2           1,100,832 um2
partition cells          312,559 um2, 59.4%      310,101 um2, 62.2%
top outline              3,584.64 x 1,629.18 um  unchanged
north margin             10 um                   20 um
south strip              110.96 um               150.10 um
middle channel           508.32 um               483.36 um
=======================  ======================  ======================

``make outline`` also gave a smaller top (7,290 sites by 419 rows, middle
channel at its least of 386.46 um). The top keeps its outline instead, so
the strip and the north margin gain room. Its utilization is a listed miss
either way.

Global-route overflow
---------------------

Each step below was read from the congestion report of the run before it.

- 009a. With the new outline the partition overflowed by 5 tracks in one
  gcell column (x 403 to 410 um), where a VDD strap on TopMetal1 crosses the
  ingress logic. Every Metal1 rail meets the 5 um strap through a stack of
  vias as wide as the strap, which leaves 4 vertical tracks in that column.
  The top, still on the old partition views, ended at 1 track in its strip.
- 009b. The stacks from Metal1 to TopMetal1 now take at most four columns of
  cuts (``add_pdn_connect -max_columns 4``) at both levels. The partition's
  last global route has no overflow, and neither has the top's. The top's
  detailed routing then left 170 antenna violations (long Metal3 runs in the
  strip), and after the ECO 51. The flow now inserts diodes and routes again
  after each detailed route when the antenna check fails, up to three
  rounds, in the ECO too. One spacing marker remained on Metal4 at
  ``u_part2/ts_pixel[5]``: the abstract shows the partition's own wire at
  the pin's inner end as an obstruction, and the top's wire landed 0.06 um
  from it. The partition's pins are now 1.5 um long.
- 009c. The top overflowed by 2 tracks just inside ``u_part1``'s south edge.
  Below it, the placer had packed the AXI registers, the configuration
  commit and their hold buffers into bins of 90 to 105% cell density
  (50 x 25 um bins, x 900 to 1,250 um). The top's placement density is now
  0.50 in place of 0.70, since its cells fill a seventh of its free area.
- 009d. One track remained in the column beside the relabel macros' pins.
  The top's Metal2 adjustment is now 0.5 in place of 0.65, because the top
  routes in under a minute and does not need the speed that the larger
  hold-back buys.
- 009e. No overflow at either level.

Run 007 had tried narrower stacks and a lower density on the old outline,
and both made the top's overflow worse (262 and 187 tracks). With the wider
strip they help, so those trials no longer describe this floorplan.

Results
-------

======  =============  =====  =====  =====  ========  ======  ========  =========  =====
Run     Level          WNS    TNS    Hold   Overflow  Router  Antennas  Cells um2  Util.
======  =============  =====  =====  =====  ========  ======  ========  =========  =====
009a    srr_partition  0.828  0      0.078  5         0       0         311,369    62.5%
009a    srr_top        0.936  0      0.060  1         1       174       -          14.4%
009b    srr_partition  0.879  0      0.072  0         0       0         -          62.5%
009b    srr_top        0.065  0      0.077  0         1       51        160,255    14.7%
009c    srr_partition  0.817  0      0.091  0         0       0         310,101    62.2%
009c    srr_top        0.961  0      0.083  2         0       0         157,332    14.4%
009d    srr_top        0.970  0      0.057  1         0       0         -          14.5%
009e    srr_top        0.967  0      0.051  0         0       0         158,364    14.5%
======  =============  =====  =====  =====  ========  ======  ========  =========  =====

Slack is the worst over func and shift at the slow and fast corners, in ns,
from the flow's final reports. The 0.065 ns of run 009b was an AXI read path
(``s_axi_araddr[2]`` to ``u_axi_regs.s_axi_rdata[1]``) whose slack fell from
0.77 ns at global route to -0.16 ns after detailed routing and its antenna
rounds, and which the ECO repaired with no margin. The ECO's setup repair
now keeps the 0.05 ns margin of the earlier steps.

Route gates of 009e (``make route-gate-srr_partition route-gate-srr_top``)::

    PASS     route_gate/srr_partition/overflow        0
    PASS     route_gate/srr_partition/setup_func_slow 0.817
    PASS     route_gate/srr_partition/hold_func_fast  0.091
    route_gate srr_partition: PASS
    PASS     route_gate/srr_top/overflow              0
    PASS     route_gate/srr_top/setup_func_slow       0.967
    PASS     route_gate/srr_top/hold_shift_fast       0.051
    route_gate srr_top: PASS

The partition's views of run 009c are committed under ``views/``, and the
top of run 009e was laid out against them.
