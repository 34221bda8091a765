002 First full-size synthesis and the outlines
==============================================

Both levels were synthesized at full size (``make synth``), with ``LANES`` at
2, at the slow corner against the functional constraints, and with scan,
clock tree and repair still to come. The partition's RTL was the committed
one; the top's was the complete set in the working tree, not yet committed.

Counts
------

============================  ==============  ==============
Figure                        srr_partition   srr_top (own)
============================  ==============  ==============
Cells (macros apart)          15,039          4,422
Flops                         2,587 (17.2%)   1,656 (37.4%)
Clock gates                   45              29
Cell area                     243,467 um2     108,134 um2
With scan flops               281,163 um2     132,171 um2
Projected placed (+17.5%)     330,367 um2     155,301 um2
Estimate of the plan          24,000 cells    20,000 cells
============================  ==============  ==============

The synthesis estimate met the clock at both levels (FLOW-040, 0.03 ns to
spare). Both levels come out well below the plan's cell counts, and the
partition's flops are 17% of its cells, above the 10% that the plan assumed.

Outlines
--------

``make outline`` derives both outlines from the two levels' synthesized counts:

- The partition holds its projected cells at 62% beside its four macros
  (4 x 150,650 um2): 1,135,451 um2.
- The top is the north margin (10 um), a partition and the south strip
  (58 um) high, and 2.2 times that wide. Its width holds two side margins
  (10 um), four partitions, two plain channels (20 um) and the middle channel.
- The top's own cells would fill its free area at 62% with a middle channel
  far narrower than the relabel macros, so the middle channel takes its
  least width instead: 10 um to u_part1, 336.46 um of turned macro and a
  40 um pin column, 386.46 um. The partition height then follows from
  2.2 (10 + H + 58) = 60 + 386.46 + 4 x 1,135,451 / H, so H = 1,505.9 um.
- Rounded up to whole sites and rows (core margins of 0.96 um and one row):

==============  ======================  =========  =======
Level           Outline                 Area       Ratio
==============  ======================  =========  =======
srr_partition   754.08 x 1,508.22 um    1.137 mm2  -
srr_top         3,468.00 x 1,576.26 um  5.466 mm2  2.200:1
==============  ======================  =========  =======

The middle channel comes out at 391.68 um and the south strip at 58.04 um.
The outline is under the 7 mm2 cap and smaller than the plan's (6.11 mm2),
because the partition needs 1.14 mm2 rather than 1.30.

The partition is projected at 61.8% after the tree and repair. The top is
projected at 24.4% of its free area (636,830 um2), a miss against 62%: its
own logic is a fifth of the plan's estimate, and its free area is set by the
four partitions side by side and by the relabel macros in the middle channel,
not by its cells.

Withdrawn macro
---------------

The run-time macro list holds 27 of the kit's 28 macros, without
``RM_IHPSG13_2P_1024x32_c2_bm_bist``. The check found neither netlist nor any
stage's DEF holding it. On the hand-written netlist of the test cases that
instantiates it, the check fails as it should, and it passes the one that
holds ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and ``RM_IHPSG13_2P_1024x16_c2_bm_bist``::

    check_withdrawn: .../tests/cases/withdrawn_macro.v:8 instantiates withdrawn macro RM_IHPSG13_2P_1024x32_c2_bm_bist

Not checked: the projection's +17.5% for the tree and repair is the plan's
figure, not one measured on this design.
