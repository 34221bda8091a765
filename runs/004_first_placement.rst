004 First placement of both levels
==================================

Both levels were placed at full size in the outlines of run 002
(``make place``): floorplan, scan swap, power grid, timing-driven global
placement, chain stitching, repair of slew, load and fanout, and legal
placement. The top placed against the partition's abstract and timing view
from the partition's placed database. Timing was read at the slow corner on
placement parasitics with ideal clocks, 5% derates early and late, 0.28 ns of
setup uncertainty and the functional constraints, with the scan flops and
clock gates in.

Results
-------

======================  ==============  ==============
Figure                  srr_partition   srr_top
======================  ==============  ==============
Setup WNS               +0.594 ns       +1.020 ns
Setup TNS               0               0
Hold WNS (ideal clock)  -0.502 ns       -0.413 ns
Cells                   17,096          5,986
Flops / clock gates     2,587 / 45      1,656 / 29
Cell area               295,424 um2     144,591 um2
Utilization             56.1%           23.8%
Global overflow         0.0985          0.0984
Slew, load, fanout      0 violations    0 violations
Scan chains             4, 646 to 647   20, 72 to 731
Scan enable fanout      8 at most       8 at most
======================  ==============  ==============

Both levels meet setup after placement, with 6.4% (partition) and 11% (top) of
the period in hand. The hold misses are reset removal from ``rst_n`` and the
AXI reset synchronizer with ideal clocks; hold is repaired after the tree.
The partition's utilization is before the tree and repair, which the
projection puts at 61.8%. The top's 23.8% is the miss that run 002 derives.

At the top, each of the 16 partition chains that ``scan_in[15:0]`` start
goes on through 83 or 84 of the top's own core flops to its ``scan_out``, so
those chains are about 731 flops long;
two chains hold the AXI flops (72 and 73) and two more core flops (84 each).
No chain ends on a synchronizer's first stage, and every chain holds one
clock domain.

Worst paths
-----------

Grouped by start and end register, with the most cells between them
(buffers and inverters apart):

======  =====  ==========================================================================
Slack   Cells  Path
======  =====  ==========================================================================
0.594   41     partition: ``u_divider.g_stage[n].divisor_q`` to ``g_stage[n+1].remainder_q``
0.653   39     partition: ``u_divider`` ``remainder_q`` to the next stage's ``remainder_q``
0.785   44     partition: ``u_bank_ctrl.lane_width_m1`` to ``u_filter.level``
0.797   41     partition: ``open_remainder_q`` to ``u_divider.g_stage[0].remainder_q``
1.050   33     partition: ``u_log.slope_q`` to ``u_log.value``
1.020   0      top: relabel macro read (``A_DOUT``) to ``read_data``
1.057   22     top: ``u_result_collect.select_part`` to the relabel macros' ``A_ADDR``
1.316   31     top: ``u_relabel.fraction_q`` to ``product_q``
1.369   4      top: ``pt_ready`` to the 64 ``u_point_out.pt_data`` enables
======  =====  ==========================================================================

The divider's two quotient bits per stage set the partition's clock: about 40
cells from one stage's registers to the next. Setup is expected to read
worse once the tree and global routing come in, so these paths have the least
room. The filter's level depends on the programmed width through 44 cells,
although the width stays fixed while a bank drains.

Not run or checked: clock tree, routing, hold repair, the shift mode, IR
drop and sign-off. The partition's timing view was written from the
functional constraints, whose ``set_driving_cell`` counts into every arc.
