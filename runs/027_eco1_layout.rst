027 ECO 1 on the routed top of release 1.2
==========================================

ECO 1 (frame flag counts, *Rockrose-SRR ECO 1*) was carried into a copy of
the release 1.2 top's final database, ``build/srr_top/final.odb`` (DEF
``d8de6a07…``), by ``make eco1`` with eight threads. Each layout below is a
full pass of the ECO's stages (cone comparison, ``e1_patch``, ``e2`` detailed
route saved as ``5_3_eco``, and the top's final stage); a pass takes about
four minutes, of which the cone comparison is 70 s. The figures are the
flow's final report on OpenROAD's corner extractions, and for 027h also the
sign-off command's layout and timing checks on ``srr_top_eco1``
(``--only frozen,parasitics,slack,clocks,electrical``, and before that the
logic, placement, routing, grid and constraint checks on 027f).

Cone comparison
---------------

33 release pins change (``s_axi_rdata[13:0]`` and ``[31:16]``,
``s_axi_rresp[1]``, ``s_axi_bresp[1]``, ``read_core_q``, all at D), 66 cells
are new (58 flops, 8 clock gates), 261 gates are copied from the patched
RTL's netlist, 218 routed nets are read by the new logic, and 315 pins whose
cones synthesis built differently were proved unchanged by the solver. The
dead release cells then removed are 186 (the old read multiplexer's gates,
34 hold buffers, 21 rebuffers and 2 length buffers on its paths). These
counts were the same in every pass.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 26

   * - Pass
     - Change
     - Setup, worst
     - Hold, worst
     - What it showed
   * - 027a
     - every new cell at the mean of its connections, each gate on the
       nearest tree net that drives no buffer
     - +0.350 ns
     - −0.109 ns
     - six gates on the leaf that clocks ``u_part1``: its clock 0.431 ns
       later, hold at its timestamp inputs missed
   * - 027b
     - nets that feed a partition or memory are not used
     - +0.245 ns
     - −0.053 ns
     - removal at the new flops' resets (shift, slow) on the release's
       reset nets; two slew misses on a long new net
   * - 027c
     - a reset buffer for each gate's flops; repair with 50% slew margin,
       and hold with 0.1 ns more margin
     - +0.151 ns
     - +0.057 ns
     - the counter-to-held path short of margin, the new groups' clocks
       1.06 ns apart at its ends
   * - 027d
     - setup repaired with 0.3 ns more margin
     - +0.151 ns
     - +0.057 ns
     - no change: the estimate of global routing read 0.63 ns there
   * - 027e
     - each gate and its flops at their mean
     - −0.300 ns
     - +0.054 ns
     - the incrementer's gates spread along the data, 0.95 ns of skew
       between the groups
   * - 027f
     - the frame flag cluster (159 cells) beside the point stage; one new
       leaf buffer for the eight gates
     - +0.299 ns
     - +0.053 ns
     - sign-off: clock slew 204 ps at the new flops (typical, limit 150);
       parasitics missing on 146 nets, from new cells whose names kept
       unescaped brackets
   * - 027g
     - brackets escaped in new names; the groups 25 um apart around the
       cluster
     - +0.856 ns
     - +0.053 ns
     - sign-off: clock slew 273 ps; each gate drove its flops straight
   * - 027h
     - a leaf buffer behind each gate, as the tree builder left the
       release's gates
     - +0.335 ns
     - +0.053 ns
     - sign-off layout and timing checks pass (below)
   * - 027i
     - the new cells' scan enables never on the ``scan_en`` port's own net
     - +0.227 ns
     - +0.052 ns
     - the top's scripts on the ECO'd top pass (below); the layout of
       release 1.3

027h against the release top
----------------------------

027h is the layout on which the sign-off checks below ran. Flat timing of
the switch of ``scan_en`` (``make signoff-scripts-eco1``) then found a new
gate's test enable on the ``scan_en`` port's own net, 0.054 ns (slow) and
0.071 ns (fast) short of hold (design review, row 53), which 027i mends.
On 027i the top's scripts passed in the main checkout (16.6 minutes): scan
shift through all 20 chains with 12,070 flops, scan capture, the four-state
reset check on the patched RTL, the synthesized and the final netlists,
flat timing (setup +0.225 ns, hold +0.065 ns, ``scan_en`` setup +12.730 ns
at the slow corner and hold +0.277 ns at the fast one), the clock report,
the boundary comparison and the floorplan and scan check. The team's
equivalence checker proved 027i's netlist equal to the patched RTL
(``make equiv-srr_top_eco1``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, final stage of the flow
     - release 1.2 (run 026)
     - 027h
   * - setup, func slow
     - +0.951 ns
     - +0.335 ns
   * - hold, worst of both modes
     - +0.058 ns
     - +0.053 ns
   * - router markers, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - cells (final report)
     - 7,227
     - 7,522

The worst setup path of 027h is the new saturated counter's incrementer
into its own bits and the held count, inside the cluster. Sign-off on 027h
(``srr_top_eco1``, run in ``/var/cache``, five checks): frozen 6 of 6, with
``cells_added`` 475, ``cells_removed`` 186, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 1,224; parasitics 3 of 3; electrical
19 of 19; slack 48 of 48 (setup +0.336 ns, hold +0.064 ns); clocks 13 of 13
(clock slew 146 ps). On 027f the logic checks had passed as well:
structure, equivalence with the patched RTL's netlist, crossings,
placement, antenna, grid, routing, macros, corners, constrained, exceptions
and sdc.

Not run here: the bench, coverage and mutants on the patched tree, gate
simulation, power, drop, DRC and LVS; the sign-off run of release 1.3
runs them.
