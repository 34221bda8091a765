029 ECO 1 within its own targets: a patch netlist around the read path
========================================================================

The ECO's own targets in ``srr_top_eco1`` are again those of its plan: at
most 450 cells added, none moved and at most 1,000 nets rerouted. The
plan's first derivation gave 450 and 1,000; the second set of ECO layouts
(027h) measured 475 cells added and 1,224 nets rerouted; the targets were
then derived again as 500 and 1,300, and release 1.3 (run 028: 475 and
1,228) was signed off against those. This run restores the first targets,
shows that the release 1.3 layout misses them, finds the cause, and signs
off a new ECO layout that meets them.

All runs on this machine with the layout at eight threads; each pass of
the ECO's stages (``make eco1-gds``) took about four minutes.

029a: the release 1.3 ECO'd top against the restored targets
-------------------------------------------------------------

In the main checkout, ``make gds eco1-gds`` rebuilt the partition
(DEF ``9585b93c…``, GDS ``5fbe0d0e…``), the release 1.2 top (``d8de6a07…``,
``02e2a5c6…``) and the ECO'd top of release 1.3 (``e412bea6…``,
``6b445fe9…``) bit for bit from commit b5f14bb. With the goals at 450 and
1,000, ``signoff run signoff/srr_top_eco1.toml --only frozen,goals``::

    PASS  frozen       6 of 6 items passed, 28 s
    FAIL  goals        1 of 8 items passed, 0 s
            fail cells_added: 475 (at most 450)
            fail nets_rerouted: 1228 (at most 1000)

(The goals' bench and die-area figures are not measured by these two
checks and show as errors in such a partial run.) This failure is the test
of the restored targets: the release 1.3 ECO'd top is not signed off
against its own targets.

Cause
-----

Read from the release 1.3 ECO's cone report, patch report and final
netlist:

- The patched RTL's synthesis factored the address decode anew, so the cone
  comparison found no routed net with the function of any inner node of the
  new read multiplexer and copied the whole of it: 168 of the 261 copied
  gates. The old multiplexer then died, and 186 release cells (its gates,
  34 hold buffers, 21 rebuffers and 2 length buffers) were removed; their
  nets and the nets that fed them were rerouted too.
- The frame flag cluster stood beside the point stage, 1.65 mm east of the
  register file that reads the held counts. Each of the 30 held bits' wires
  took two slew buffers: about 60 of repair's 139 buffers.
- The reset buffers of the plan were not made (the patch report said ``0
  reset buffers``): since the leaf buffers behind the clock gates, the loop
  looked for flops on the gates' own outputs and found none. The 58 new
  flops' resets hung on one release reset net, which repair then buffered
  with 11 buffers.

029b: a patch netlist, cluster by the register file
----------------------------------------------------

``eco/eco1/rectify.v`` gives each of the 33 changed pins its new function
around the release's net at that pin (44 cells: the decode of word 0x013
at the address handshake and at the write, and 30 ``a21o`` on
``s_axi_rdata``). ``cones.py --rectify`` proved all 33 outputs equal to the
patched RTL's netlist at their pins with the solver, and copied the cells
as written: 137 copied gates (44 of the patch, 93 of the new module's
cone), 81 routed nets read, no release cell removed. The cluster moved to
the mean of the patch cells' placed connections, beside the register file,
and the reset buffers were made again. A gate joined the cluster only if it
read a cluster cell.

Result: 203 cells made, repair 110, 330 cells added; flow setup +0.951 ns,
hold +0.058 ns. Repair had put a slew buffer on every count flop's output:
the rule kept the incrementer's last gates (which read the first-point
decode and the sum, not a flop) and everything behind them out of the
cluster, so only 68 cells joined it and the incrementer stayed by the point
stage.

029c: logic of release signals alone stays by them
---------------------------------------------------

The cluster takes every new gate whose loads all lie in it, except gates
whose inputs all come from release cells, ports or such gates (the
first-point decode and the handshake, 11 gates), which stay by those
signals. 148 cells joined the cluster.

Result: 220 cells made (203, the leaf buffer, 8 gate leaf buffers and 8
reset buffers), repair 44 (slew and fanout buffers on the patch's enable
and the point-stage signals, 3 hold buffers), 264 cells added, none
removed. Flow, final stage: setup +0.951 ns (the release top's own worst
path), hold +0.060 ns, no router marker or antenna violation. The team's
equivalence checker proved the netlist equal to the patched RTL (``make
equiv-srr_top_eco1``). The command's ``frozen`` and ``goals`` (after
``make eco1-frozen-except`` emptied the removed-cell list): 264 cells added
(at most 450), 0 moved, 413 nets rerouted (at most 1,000), 0 removed, 0
resized; ``slack``, ``electrical``, ``clocks`` and ``parasitics`` passed
(setup +0.953 ns, hold +0.100 ns). ``make eco1-rectify-case`` stopped the
cone comparison on a patch whose bit 5 reads bit 6 of the count, with its
own message. DEF ``a3964f93…``, GDS ``5837a9d4…``.

029: sign-off in a fresh clone
------------------------------

In a fresh clone of commit a00bfd4, with an empty ``build/`` and an empty
HOME, at the committed job count (``SIGNOFF_FULL_JOBS`` 6, layout at 8
threads): ``make gds views-srr_partition eco1-gds eco1-tree`` (190 s), then
side by side ``make signoff-srr_partition`` followed by ``make
signoff-srr_top_eco1`` (each with ``--record`` and the flow-against-sign-off
comparison), ``make signoff-scripts-eco1``, and after the scripts ``make
handoff``, ``make handoff-check`` and ``make integration-tables``. The
release 1.2 top's own sign-off (``srr_top``) was not run again: its layout
was rebuilt bit for bit (DEF ``d8de6a07…``, GDS ``02e2a5c6…``). The whole
took 3,799 s (63 min)::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srr_top_eco1: 31 passed; not applicable: lock, faults, record

From the log of ``make signoff-srr_top_eco1``::

    PASS  frozen       5 of 5 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 455 s
    PASS  lvs          11 of 11 items passed, 599 s
    PASS  slack        48 of 48 items passed, 1587 s
    PASS  mutants      2 of 2 items passed, 2539 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... setup_slack_ns=0.95278 hold_slack_ns=0.10023 ...

The layouts were the same files as in the main checkout: partition
``9585b93c…`` / ``5fbe0d0e…``, ECO'd top DEF ``a3964f93…``, GDS
``5837a9d4…``.

========================  ====================  ====================
Figure                    srr_partition         srr_top_eco1
========================  ====================  ====================
Verdict                   PASS, 28 passed       PASS, 31 passed
func setup, hold (ns)     +1.395, +0.092        +0.953, +0.100
shift setup, hold (ns)    +22.122, +0.092       +20.028, +0.100
Cell area (um2)           317,183               169,006
DRC, LVS                  0 markers, clean      0 markers, clean
IR drop                   0.99 mV (0.08%)       0.60 mV (0.05%)
Power                     13.1 mW               55.1 mW
Lines, branches           99.7%, 99.7%          99.63%, 99.60%
Mutants, control          29 of 30, 19 of 20    28 of 30, 19 of 20
========================  ====================  ====================

``[frozen]`` of the ECO'd top: 264 cells added (at most 450), 0 removed, 0
resized, 0 moved (0), 413 nets rerouted (at most 1,000); ``goals`` 8 of 8.
Mutant survivors of the ECO'd top: 5 (``u_part2.u_ingress.zone_next``
never reset), 19 (the AXI side's core-reset synchronizer output never
reset) and control 95 (a lane's ``res_valid`` never reset), all in release
logic; mutant 14 of the new counts is caught by the bench.

Flow against sign-off on the ECO'd top (``timing_agreement``): within 0.05
ns at every mode and corner but five, in each of which the flow reads
worse than sign-off: functional setup at the typical corner (flow +2.100,
sign-off +2.177 ns), and shift setup at the slow (+19.823 against +20.028),
typical (+22.913 against +23.025) and fast corners (+24.694 against
+24.751) and shift hold at the slow corner (+0.229 against +0.311). The
worst shift setup paths in the flow's report are port paths (``rst_n`` to
the recovery of ``u_point_out``'s flops), whose input delay starts from a
clock latency of 2.318 ns at the slow corner, against 2.108 ns in the same
report of the release 1.2 top. The flow picks the port budgets' reference
register once for all corners, which is the likely cause; it was not traced
further.

The project's scripts on the ECO'd top (``make signoff-scripts-eco1``, 988 s
from the start): scan shift and capture through all 20 chains with 12,070
flops, the chain of ``scan_in[18]`` now 142 flops long; the four-state reset
check on the patched RTL, the synthesized and the final netlists; flat
timing, setup +0.953 ns (func, slow), hold +0.091 ns (func, fast), shift
setup +20.033 ns, and the switch of ``scan_en`` at setup +14.141 ns (slow)
and hold +0.038 ns (fast, at the test enable of
``u_frame_flags.u_saturated_high_gate``); the clock report, largest skew
0.847 ns, whose 58 new sinks arrive 2.636 to 2.731 ns into the tree at the
slow corner (mean 2.680 ns, against 2.108 ns for the top's own flops); the
boundary comparison, 240 paths in 4 scenes, none tighter flat by over 0.05
ns; the floorplan and scan check, utilization 15.5% (169,006 um2 of cells
over 1,091,974 um2) and flat 43.1% open as listed.

``make handoff`` wrote 38 files and a manifest (469 s), the top's from the
ECO'd top, and ``make handoff-check`` passed 92 of 92 items at each level
(250 s). ``make integration-tables`` changed the top's chain table (the 58
new flops now in chain 18) and the top's obstruction counts.

The deep-mode DRC of the ECO'd GDS (``make top-drc-deep
TOP_BUILD=build/srr_top_eco1`` in the clone, beside CI) ran to completion in
1 h 42 min: 512 ``metal1_pin_Offgrid`` markers, all in the cell
``RM_IHPSG13_1P_1024x32_c2_bm_bist``, and nothing else, as on the tops
before it (the ``top_drc_deep`` row of ``signoff/pending``).

CI on a fresh clone of 26d85d0 with an empty HOME passed 24 of 24 steps
(``make ci`` 1,793 s, ``.ci/run`` 29 min 58 s) beside that DRC.

Before and after
----------------

====================================  =================  =================
Figure                                release 1.3 (028)  this run (029)
====================================  =================  =================
cells added (at most 450)             475                264
nets rerouted (at most 1,000)         1,228              413
release cells removed                 186                0
repair's buffers                      139                44
func setup, hold at sign-off (ns)     +0.225, +0.065     +0.953, +0.100
new sinks after the top's mean (ns)   about 0.68         about 0.57
core sink spread, slow (ns)           1.060              0.847
``scan_en`` setup, hold flat (ns)     +12.730, +0.277    +14.141, +0.038
====================================  =================  =================
