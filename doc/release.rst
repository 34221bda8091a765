==========================
Rockrose-SRR release notes
==========================

After release 1.3: ECO 1 within its own targets
===============================================

Not a release. Main signs off a new ECO'd top that keeps the ECO's own
targets, which release 1.3's did not (run 029, commit a00bfd4, a fresh
clone with an empty ``build/`` and an empty HOME, 63 minutes). The RTL, the
ECO's RTL and bench patches, the partition and the release 1.2 top are
unchanged.

What changed
------------

- The ECO's own targets in ``srr_top_eco1`` are those of its plan: at most
  450 cells added, none moved, at most 1,000 nets rerouted, which release
  1.3's ECO'd top misses (see "Release 1.3").
- The 33 changed pins take the patch netlist ``eco/eco1/rectify.v`` (44
  cells) around the release's nets at the pins, each output proved equal to
  the patched RTL's netlist at its pin by the solver (``cones.py
  --rectify``, with its fault case ``make eco1-rectify-case`` in CI). The
  release's read multiplexer stays, and no release cell is removed.
- The frame flag cluster stands beside the register file that reads it;
  gates of release signals alone stay by those signals. The new flops' own
  reset buffers are made again (release 1.3's ECO made none).
- ``make eco1`` builds from a clean tree on its own.

Sign-off (run 029)
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Configuration
     - Verdict
     - Func setup / hold (ns)
     - Shift setup / hold (ns)
   * - ``srr_partition``
     - SIGNOFF PASS, 28 passed
     - +1.395 / +0.092
     - +22.122 / +0.092
   * - ``srr_top_eco1``
     - SIGNOFF PASS, 31 passed
     - +0.953 / +0.100
     - +20.028 / +0.100

``[frozen]``: 264 cells added (at most 450), 0 removed, 0 resized, 0 moved,
413 nets rerouted (at most 1,000). ECO'd top DEF ``a3964f93…``, GDS
``5837a9d4…``. Coverage 99.63% of lines and 99.60% of branches on the
patched RTL; mutants 28 of 30 (93%) and control 19 of 20, survivors 5 and
19 and control 95 (lost resets in release logic); power 55.1 mW with the
partitions, 0.60 mV of drop. The project's scripts passed on the ECO'd top
(flat timing setup +0.953 ns, hold +0.091 ns; ``scan_en`` setup +14.141 ns
and hold +0.038 ns; clock report largest skew 0.847 ns), ``make handoff``
wrote 38 files and ``make handoff-check`` passed 92 of 92 items at each
level. The release 1.2 top was not signed off again in this run; its
layout was rebuilt bit for bit.

Known weaknesses
----------------

- The ECO'd top's ``scan_en`` hold at the fast corner is +0.038 ns, at the
  test enable of a new clock gate (release 1.2 top +0.069 ns): a chip must
  hold ``scan_en`` from 11.76 ns before to 1.62 ns after each ``scan_clk``
  edge (*Rockrose-SRR integration notes*, section "Switching ``scan_en``").
- The new flops' clocks arrive about 0.57 ns after the mean of the top's own
  flops at the slow corner (2.636 to 2.731 ns), and the spread of the top's
  core sinks is 0.847 ns (0.293 ns on the release 1.2 top). The clock slew
  at the new gates' clock pins is 0.229 ns at the slow corner, from one
  leaf buffer 332 um from the tree net that feeds it.
- The flow's final report reads five worst slacks of the ECO'd top worse
  than sign-off by over 0.05 ns (up to 0.205 ns, shift setup at the slow
  corner, on port-budget paths); the flow picks the port budgets' reference
  register once for all corners, and the cause was not traced further.
- The deep-mode DRC of the new GDS (``make top-drc-deep``, 1 h 42 min)
  gives the same 512 ``metal1_pin_Offgrid`` markers inside the kit's
  single-port memory as on the tops before, and nothing else; the
  ``top_drc_deep`` row of ``signoff/pending`` stays open.
- Release 1.3's other weaknesses stand, but for the ECO's worst setup path
  (now the release top's own, +0.953 ns), the new sinks' lateness and the
  mutant 14 survivor, which the bench now kills.

Release 1.3
===========

Release 1.3 is commit cfb852d, as one ``make signoff`` built it and ran the
sign-off command on it from a clean checkout with an empty ``build/`` and
an empty HOME, in 2 h 50 min (169 min 58 s, beside other work on the
machine) (run 028). The partition and the release 1.2 top are signed off;
the ECO'd top misses the ECO's own targets and is not (below). ``make handoff`` and ``make handoff-check`` ran in the same
checkout. It adds ``FRAME_FLAGS`` by ECO 1 (*Rockrose-SRR ECO 1*), a
functional ECO on the routed top of release 1.2. The RTL under ``rtl/``, the
constraints and the release's layout scripts are those of release 1.2, and
``make`` rebuilt the release 1.2 partition and top bit for bit. The top's
hand-off is the ECO'd top.

What changed
------------

- ``FRAME_FLAGS`` at 0x04C (*Rockrose-SRR interface*, section "Frame flag
  counts"): per-frame counts of saturated and relabeled points with a
  two-bit tag, read under the core-reset rule. The RTL change
  (``eco/eco1/rtl.patch``: the new module ``frame_flags`` and the mapping of
  0x04C in ``axi_regs``) and the bench and model change
  (``eco/eco1/bench.patch``) go onto a copy of the tree (``make eco1-tree``).
- The ECO (``flow/eco1/``, ``make eco1``): the patched RTL synthesized with
  the same script; a cone comparison that finds 33 release pins whose next
  state changes, with the solver deciding 315 restructured ones; 327 cells
  made from the new netlist and 186 dead release cells removed; placement
  in the south strip with every release cell locked; eight clock gates,
  each behind its own leaf buffer on one new leaf buffer; reset buffers of
  their own; the 58 new scan flops in chain 19; repair of the new logic
  alone; incremental global routing, detailed routing with antenna repair,
  and the top's final stage. Run 027 records the eight layouts that led to
  it.
- Sign-off configuration ``srr_top_eco1`` with the top's limits, modes,
  port budgets and exceptions, a ``[frozen]`` table from the release top's
  final DEF (ports, pins, pin order, outline, placement, with the removed
  cells listed by ``flow/eco1/frozen_except.py``) and the ECO's own targets.
  The top's configuration ``srr_top`` stays and signs off the rebuilt
  release 1.2 top.
- ``make flat-timing`` times the switch of ``scan_en`` in shift at the slow
  and fast corners, to every scan enable and clock-gate test enable, with
  its fault case; *Rockrose-SRR integration notes*, section "Switching
  ``scan_en``", says what a chip must hold ``scan_en`` to.
- The project's top scripts run on a second top (``make
  signoff-scripts-eco1``); the clock report gives an ECO's new sinks as a
  group of their own.
- CI runs the ECO through its final stage, its route gate, equivalence,
  early sign-off and removed-cell check, and the sign-off command's lock,
  design, bench, coverage and mutant checks of ``srr_top_eco1``.

Sign-off (run 028)
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Configuration
     - Verdict
     - Func setup / hold (ns)
     - Shift setup / hold (ns)
   * - ``srr_partition``
     - SIGNOFF PASS, 28 passed
     - +1.395 / +0.092
     - +22.122 / +0.092
   * - ``srr_top`` (release 1.2 top, rebuilt)
     - SIGNOFF PASS, 30 passed
     - +0.953 / +0.100
     - +20.092 / +0.100
   * - ``srr_top_eco1``
     - SIGNOFF PASS, 31 passed, with the targets then in its configuration
       (see below)
     - +0.225 / +0.065
     - +19.650 / +0.114

``[frozen]`` figures of ``srr_top_eco1``: 475 cells added, 186 removed (all
of them listed), 0 resized, 0 moved, 1,228 nets rerouted. Against the ECO's
own targets (at most 450 added, none moved, at most 1,000 rerouted) this
layout misses two, and the command's goals check fails on it (run 029a):
release 1.3's ``srr_top_eco1`` is not signed off. The configuration of
cfb852d held targets of 500 and 1,300. The partition's
DEF (``9585b93c…``) and GDS (``5fbe0d0e…``) and the release top's DEF
(``d8de6a07…``) and GDS (``02e2a5c6…``) are those of release 1.2; the ECO'd
top's DEF is ``e412bea6…`` and its GDS ``6b445fe9…``, the same as the ECO
layout 027i of the main checkout. Not applicable at the ECO: lock,
faults and record; the command wrote the ECO's 19 figures to
``runs/signoff.csv``. Coverage on the patched RTL: 99.63% of lines and
99.60% of branches; mutants 27 of 30 (90%) and control 19 of 20 (95%), the
survivors 5, 14 and 19 and control 95; power 55.2 mW with the partitions and
0.60 mV of drop. Survivor 14 is in the new logic (below).

The project's scripts (run 028, in the same target) on the release tops
and on the ECO'd top: on the release levels, scan shift and
capture of every chain, the four-state reset check on the RTL, the
synthesized and the final netlists, flat timing (setup +0.953 ns, hold
+0.090 ns, ``scan_en`` setup +15.234 ns and hold +0.069 ns), the clock
report (largest skew 0.293 ns), the boundary comparison (240 paths, none
tighter flat by over 0.05 ns) and the partition abstract's checks all
passed.

On the ECO'd top (``make signoff-scripts-eco1`` in run 028): scan shift
through all 20 chains with 12,070 flops, chain 19 now 142 flops long; scan
capture; the four-state reset check on the patched RTL, the synthesized
netlists and the final netlists; flat timing (setup +0.225 ns, hold +0.065 ns, ``scan_en`` setup +12.730 ns at the slow corner and hold +0.277 ns at the fast one); the boundary
comparison, 240 paths in 4 scenes, none where flat timing is tighter by
over 0.05 ns; the clock report, whose 58 new sinks arrive 2.72 to 2.95 ns into the tree at the slow corner, against a mean of 2.13 ns for the top's own flops; the
floorplan and scan check, 46 items passed and the 2 pending rows.

Switch of ``scan_en``, timed flat in shift (``make flat-timing``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.2 tops
     - +15.234
     - +0.069
   * - ECO'd top
     - +12.730
     - +0.277

Hand-off
--------

``make handoff`` wrote 38 files and a manifest in 18 min 19 s, the top's
from the ECO'd top, and ``make handoff-check`` passed 92 of 92 items at
each level in 6 min 27 s, both in the release checkout, beside the last
checks of ``make signoff``.

What closed
-----------

- ``FRAME_FLAGS`` is specified and built by ECO 1, with its cases in the
  bench and eight faulty copies of the patched RTL that fail them (``make
  eco1-bench-cases``).
- The switch of ``scan_en`` is timed, at both corners and on both tops.

What stays open
---------------

The rows of ``signoff/pending``: the top's utilization (15.5% on the ECO'd
top) and the flat utilization (43.1%) against 62%, and ``top_drc_deep`` (512 off-grid markers inside the kit's single-port memory on the ECO'd top as on the tops before it, and nothing else).
No row has a ``tool:`` reason. No locked limit was found to misstate the
requirements.

CI on a fresh clone of commit bf23584 with an empty HOME passed 23 of 23
steps in 2,031 s (34 min), over the aim of 30 minutes; the ECO's bench,
coverage and mutant checks are the longest step (2,030 s). The run was not
quite alone (a rerun of the ECO in the main checkout shared its first 15
minutes).

Known weaknesses
----------------

- The ECO'd top's worst setup (+0.225 ns at the slow corner,
  against +0.953 ns for the release top) is the new saturated counter's
  incrementer, a ripple of about twelve gates at the slow corner, inside
  the cluster.
- The new flops' clocks arrive 2.72 to 2.95 ns into the tree at the slow
  corner, about 0.68 ns after the mean of the top's own flops (a new leaf
  buffer, a gate and a leaf buffer behind it), so the spread of all the
  top's core sinks grew from 0.293 ns to 1.060 ns in the clock report.
  Repair's 139 buffers were mostly slew and fanout buffers (118 inserted by
  its design repair, about 60 of them on the held counts' wires to the
  register file), with 17 hold buffers. The sign-off
  command's clock checks (registers on port paths near the mean) pass.
- Mutant survivors 5, 19 and control 95 are lost resets in release logic
  (``u_part2.u_ingress.zone_next``, the AXI side's core-reset synchronizer
  output, a lane's ``res_valid``) that no run shows.
- The bench's twelve runs take about 41 s together under load on the
  patched tree (sign-off notes over 40 s), against about 36 s on a quiet
  machine: the frame run plays seven whole frames.
- In the main checkout's long-lived build folder, a rerun of the ECO after
  the release, from the same start database and edits, gave another layout
  (DEF ``5e9b94f3…``, the flow's worst setup +0.951 ns) than the release's
  ``e412bea6…``. A fresh clone's CI run at the same time gave
  ``e412bea6…`` again, as the release run had. The cause in the old folder
  was not looked for.
- A core reset during a read of 0x04C is tried at one offset only.
- Leaving 0x04C out of the core-read decode (``read_core``) is caught by
  no bench check: where that decode acts the specification allows either
  outcome. The equivalence proof holds the ECO'd netlist to the patched
  RTL's decode.
- The eight faulty copies were run in Verilator only, not in the team's
  simulator.
- At release, mutant 14 on the saturated count's bit 9 survived (no frame
  had 512 saturated points); the bench after the release (commit 2fb07da)
  fills part of frame 7 with 1,075 saturated and 531 relabeled points and
  kills it, and was seen to pass the sign-off command's bench check. Bits 11
  to 13 of the counts need 2,048 flagged points in one frame and are
  reached by no run.
- The plan's reset buffers for the new flops were not made.
- The release 1.2 weaknesses stand, but for the switch of ``scan_en``,
  which is now timed.

Release 1.2
===========

Release 1.2 is commit 3236045, as one ``make signoff`` built and signed it
off from a clean checkout with an empty ``build/`` and an empty HOME, in 75
minutes (run 026). ``make handoff`` and ``make handoff-check`` ran in the
same checkout. The RTL is unchanged from release 1.0. The constraints of the
top's shift mode, the top's layout, the hand-off views, the project's
timing checks, the testbench and CI changed. The partition's layout is that
of release 1.1, rebuilt bit for bit.

What changed
------------

- Each level has a shift view at every corner, written from the shift
  constraints with ``scan_en`` free, so that it carries the setup and hold
  of ``scan_en``. ``make handoff`` writes them, ``make views-commit`` keeps
  the partition's under ``views/``, and ``make handoff-check`` compares
  each with its level's own timing in shift (92 of 92 items at each level,
  run 023). The top's sign-off still reads the functional views in both
  modes (*Rockrose-SRR integration notes*, section "Timing views by mode").
- In shift the reset pins are timed as tester inputs against ``scan_clk``
  (12 ns and 0 ns), in place of a 20 ns bound that ignored clock latency.
  The worst reset path was 1.100 ns tighter flat than at the top alone
  because the partition's view nets out its own clock insertion, and it now
  agrees within 0.019 ns (run 021). Removal from the reset pins is timed in
  shift, since the command refuses a hold false path on a port that is
  timed against a clock. The top was laid out again with these constraints
  (run 023).
- ``make boundary-timing`` compares register-to-register, port-to-register,
  register-to-port and reset paths across each partition boundary in both
  modes, and fails where flat timing is tighter than the top alone by more
  than 0.05 ns.
- The deep-mode DRC ran to completion on the release 1.1 top and on the top
  of run 023 (run 024): 512 off-grid markers inside the kit's single-port
  memory, and nothing else.
- The testbench starts each run in a process of its own, which took the
  command's bench build from about 1,900 s to 120 s. CI prints each step's
  start and duration, runs its groups side by side, and took 664 s alone on
  a clean clone with an empty HOME (run 022) and 730 s on the release
  commit (run 026), against 3,590 s for release 1.1.
- The reset bench checks ``ts_ready`` through an AXI reset alone from every
  random start and in every run outside a core reset, gives each random
  start its own seed in both simulators and prints it, sweeps both resets
  apart across a FILTER write and a DROPPED_1 read, and reads the ten
  core-status registers from the first AXI cycle after every release.
  ``make bench-reset-cases`` shows each new check failing on a faulty copy
  of the RTL.
- The first release run of 1.2, on commit 19a1154, failed the top's netlist
  simulation (run 025): from random starts the ``reset_edges`` run read
  DROPPED, SKIPPED and FRAMES after power-up with their start values,
  because its resets assert before the first clock edge and a simulated
  register behind a closed clock gate then sees no edge of its reset. The
  bench now judges the core status after power-up from all ones and the
  four-state start only, and from a random start after every later core
  reset (design review, row 41).

Sign-off
--------

Both levels are signed off by the sign-off command (run 026):

- ``srr_partition``: SIGNOFF PASS, 28 checks passed; func setup +1.395 ns
  and hold +0.092 ns, shift setup +22.122 ns and hold +0.092 ns; die
  760.32 x 1,459.08 um, utilization 59.6% placed and 63.7% after the tree
  and repair.
- ``srr_top``: SIGNOFF PASS, 30 checks passed; func setup +0.953 ns and
  hold +0.100 ns, shift setup +20.092 ns and hold +0.100 ns; die
  3,584.64 x 1,629.18 um, utilization 14.9%.

The project's scripts passed on the same layouts, among them flat timing
(setup +0.953 ns, hold +0.090 ns) and the boundary comparison (240 paths,
flat timing and the top alone within 0.027 ns). ``make handoff-check``
passed every item at both levels, the shift views included. The figures,
with coverage, mutants, power and IR drop, are in the README and in the
record of run 026.

What closed
-----------

- Both levels have Liberty views of the shift mode, checked against each
  level's own timing in shift (design review, row 36).
- The 1.1 ns gap between flat timing and the top alone on the shift reset
  path is traced to its cause and gone: 0.019 ns at most (row 37).
- The released top has a deep-mode DRC run to completion (run 024, row 38).
- CI alone takes about 12 minutes (730 s on the release commit, run 026),
  against 60 at release 1.1 (row 39).
- The reset cases that the requirements name run and pass, in both
  simulators (row 40).

Open rows
---------

Each row of ``signoff/pending`` stays open with its figure:

- ``check_floorplan/srr_top/utilization``: the top's own utilization is
  14.9% after the tree and repair against 62%. Its own logic is about a
  fifth of the estimate, and three floorplans missed the target (see the
  specification, section "Top utilization").
- ``check_floorplan/srr_top/flat_utilization``: 42.5% over both levels after
  placement, for the same reason.
- ``top_drc_deep``: the deep-mode run of the kit's rules reports 512
  off-grid corners of one pin box inside the kit's single-port memory on the
  released top, and nothing else (run 024, on the GDS that run 026 rebuilt).

Known weaknesses
----------------

These fail no check, and are listed so that a user of the block can judge
them. Found since release 1.1:

- The top's sign-off times the shift mode through the partition's
  functional views, because the command takes one Liberty per corner for a
  block. No sign-off step times the switch of ``scan_en``, which is held in
  every mode; its timing stands only in the shift views.
- The shift views carry the functional pins' arcs as well, which a chip
  would check at the scan clock. The hand-off shift SDCs hold ``scan_en``
  at 1.
- The partition's ``rst_n`` budgets are below what the top's reset tree
  spends (3.76 ns against 2 ns in shift, 0.37 ns over 3.5 ns in func, on
  the release 1.1 top in run 021), so the partition alone reads its reset
  recovery up to 2.05 ns (shift) and 0.40 ns (func) kinder than flat timing
  on the released layouts (run 026). Flat timing and the top's sign-off
  meet it.
- The boundary comparison takes the ten worst paths of each class, check
  and corner, at the slow and fast corners only.
- The ``rst_n``-alone check of ``ts_ready`` still bites only from a start
  where it is high. The reset domain of ``ts_ready`` is shown through the
  AXI reset instead.
- Reads in flight across a reset are still only DROPPED_1 and STATUS, and
  after an AXI reset alone the core status is not read in full, since the
  bench has no model of the skip counts there. Over a configuration commit
  both resets are still asserted only in the same cycle.
- In the new sweep the first reset falls at one point of each transfer, and
  no read is answered before the AXI reset.
- The faulty ``ready_join`` copy was shown failing in the team's simulator
  only.
- The split of the bench keeps its order at time zero by the order of its
  ``initial`` blocks, and the loops kept as loops rely on comments that only
  Verilator reads.
- From a random start the core status after power-up is not judged in
  ``reset_edges`` (row 41); it is judged after every later core reset, and
  after power-up from all ones and from the four-state start.
- A stricter copy of the kit's antenna deck, which counts a driver as
  protection only from the layer where it joins, read the released top with
  no marker (run 025); it was not seen to fail on a bad input, so it is a
  probe and not a check.

Carried from release 1.1, and still standing:

- The flow reads each mode's constraints once for all its corners, so a port
  budget's reference register is chosen once, where sign-off chooses it at
  each corner. At the top's typical corner the flow's functional setup
  reads +2.095 ns against sign-off's +2.161 ns, the one gap over 0.05 ns
  (run 026).
- The router's own extraction reads up to 2% more capacitance than
  sign-off's on long nets. The stages repair on it; only the final report
  reads OpenROAD's.
- Surviving mutants at a release: the partition's 25 and 30 and control 97,
  and the top's 18 and control 95 and 102 (run 026). The credits bench
  catches 30 outside a release, and no ``pt_ready`` pattern of the top's
  bench returns a partition's credits one at a time. The reset-less flops
  that keep their clock load 0 at the first clock edge inside the reset, so
  no port shows them (design review, section "Mutants that change no
  port").
- The frame run plays zones of about 1,100 cycles, below the shortest
  exposure of 2,500 cycles. The lane testbench checks its probe pixels
  against the bench's SystemVerilog reference only. With one lane the drain
  takes exactly 2,048 cycles, the limit.
- The scan capture simulation watches only the asynchronous reset and set
  pins, with one pattern.
- The partition abstract leaves each pin's own wire open inside its
  clearance, and grows obstructions around wide metal in every direction.
- The top's port buffers on the west edge stand up to 67 um from their pins,
  because 108 AXI pins share 138 um of edge.
- ``tb/partition_tb.sv`` repeats the error, note and random-number
  functions of ``tb/srr_tb.sv`` and ``tb/lane_tb.sv`` (about 30 lines), as
  ``lane_tb`` already did, in place of a shared include.

Release 1.1
===========

Release 1.1 is commit f2ffa70, as one ``make signoff`` built and signed it
off from a clean checkout with an empty ``build/`` (run 020). The RTL is
unchanged from release 1.0. The flow, both layouts, the hand-off views and
the testbench changed.

What changed
------------

- Every stage of the flow times the wires as sign-off does: the technology
  LEF's cut resistances and the corner's capacitance factor, 1.12 at the
  slow corner and 0.88 at the fast one. The final stage extracts each
  corner with OpenROAD exactly as sign-off does, and the flow's final worst
  slacks agree with the command's within 0.005 ns at the slow corner on
  both levels (run 018). After each level's sign-off, ``make signoff``
  writes the comparison for every mode and corner.
- The top's AXI register file stands at the west end of the south strip, by
  its pins. Its read-address paths went from +0.142 ns at sign-off to
  +3.69 ns, and the top's worst setup path is now a relabel memory read.
- Every output's port buffer stands at its pin and is kept as placed, a
  ``buf_8`` on the top's crowded west edge. The Liberty views' output arcs
  agree with each level's own timing within 0.008 ns at every corner.
- ``make handoff`` writes a stand-alone SDC of each level, mode and corner,
  with every port budget resolved to its clock and reference pin, and
  ``make handoff-check`` times each against the flow's SDC without the
  sign-off installation.
- Flat timing and the clock report read each corner's own extraction, and
  ``make boundary-timing`` compares every worst path across a partition
  boundary flat, at the top alone and at the partition alone.
- Four sign-off bench runs at each level start with one reset alone at its
  minimum from a random start state. A bench of the partition alone returns
  result credits one at a time and catches partition mutant 30 (run 019).

Sign-off
--------

Both levels are signed off by the sign-off command:

- ``srr_partition``: SIGNOFF PASS, 28 checks passed, setup +1.395 ns, hold
  +0.092 ns, die 760.32 x 1,459.08 um, utilization 59.6% placed and 63.7%
  after the tree and repair.
- ``srr_top``: SIGNOFF PASS, 30 checks passed, setup +0.953 ns, hold
  +0.101 ns, die 3,584.64 x 1,629.18 um, utilization 14.9%.

The project's scripts passed on the same layouts, and ``make handoff-check``
passed every item at both levels. The figures, with coverage, mutants,
power and IR drop, are in the README and in the record of run 020.

Open rows
---------

Each row of ``signoff/pending`` stays open with its figure:

- ``check_floorplan/srr_top/utilization``: the top's own utilization is
  14.9% after the tree and repair (run 018e) against 62%. Its own logic is
  about a fifth of the estimate, and three floorplans missed the target (see
  the specification, section "Top utilization").
- ``check_floorplan/srr_top/flat_utilization``: 42.5% over both levels after
  placement, for the same reason.
- ``top_drc_deep``: the deep-mode run of the kit's rules reported 512
  off-grid corners of one pin box inside the kit's single-port memory on
  the release 1.0 top, and nothing else. It was not run on the top of
  release 1.1.

``handoff_check/outputs`` is closed: ``make handoff-check`` passes every
item at both levels.

Known weaknesses
----------------

These fail no check, and are listed so that a user of the block can judge
them:

- The flow reads each mode's constraints once for all its corners, so a port
  budget's reference register is chosen once, where sign-off chooses it at
  each corner. At the top's typical corner the flow's functional setup
  reads +2.106 ns against sign-off's +2.174 ns (the ``ts_ready`` output),
  the one gap over 0.05 ns. The flow's output hold at the top is up to
  0.04 ns more pessimistic than sign-off's, by the 0.05 ns of shared clock
  tree that its output hold margin adds.
- The router's own extraction reads up to 2% more capacitance than
  sign-off's on long nets (0.17 ns on the worst path of the release 1.0
  top). The stages repair on it; only the final report reads OpenROAD's.
- The partition's Liberty views are written in the functional mode. The
  worst shift setup is 1.1 ns tighter flat than at the top alone with the
  views (+12.59 against +13.69 ns). A development run of the boundary
  comparison that took in recovery paths put it on the reset recovery of
  ``rst_n`` into a partition; the path was not traced further, and the
  released comparison covers register-to-register paths only. On those flat
  timing and the top alone agree within 0.01 ns, and the partition's own
  output budgets are looser than the top's wires on setup by 1 to 4 ns and
  kinder on hold by up to 0.09 ns at the fast corner.
- Surviving mutants: the partition's 25, 30 and 97 in the release run's
  draw, and the top's. The credits bench catches 30, but the command counts
  an extra bench for mutants only outside a release. The reset-less flops
  that keep their clock load 0 at the first clock edge inside the reset, so
  no port shows them (design review, section "Mutants that change no
  port").
- The ``reset_alone`` check of ``ts_ready`` finds a wrong reset domain only
  from a start where ``ts_ready`` is high, about one random start in
  sixteen. The other simulator starts every random-start run from one seed.
  Only the first reset of such a run acts on a design random in both
  domains.
- Only DROPPED_1 and STATUS are read across the resets, and both resets are
  swept together only when asserted in the same cycle.
- The frame run plays zones of about 1,100 cycles, below the shortest
  exposure of 2,500 cycles. The lane testbench checks its probe pixels
  against the bench's SystemVerilog reference only. With one lane the drain
  takes exactly 2,048 cycles, the limit.
- The scan capture simulation watches only the asynchronous reset and set
  pins, with one pattern.
- The partition abstract leaves each pin's own wire open inside its
  clearance, and grows obstructions around wide metal in every direction.
- The top's port buffers on the west edge stand up to 67 um from their pins,
  because 108 AXI pins share 138 um of edge.
- ``tb/partition_tb.sv`` repeats the error, note and random-number
  functions of ``tb/srr_tb.sv`` and ``tb/lane_tb.sv`` (about 30 lines), as
  ``lane_tb`` already did, in place of a shared include.

Release 1.0
===========

Release 1.0 is commit d615fcf, as one ``make signoff`` built and signed it
off from a clean checkout with an empty ``build/`` (run 016). The target
took both levels from the RTL to GDS, passed the sign-off command at the
partition and then at the top, and passed the project's scripts, in 184
minutes. ``make handoff`` then wrote every hand-off view in the same
checkout. The layouts are those of runs 009c and 014e, rebuilt bit for bit.

Contents
--------

- The RTL of ``srr_partition`` and ``srr_top`` (frozen at commit 0858151),
  its testbench, the lane testbench and the protocol models.
- Constraints of modes ``func`` and ``shift`` at both levels, and the flow
  that lays out each level: synthesis, scan, floorplan, power grid,
  placement, clock tree, routing, ECO and GDS.
- The kit set-up that removes the withdrawn two-port 1,024 x 32 memory from
  the macro list, and the check that no netlist or layout holds it.
- The hand-off views that ``make handoff`` writes for each level: GDS, LEF,
  Liberty at the slow, typical and fast corners, the final netlist with and
  without supply pins, SPEF at each corner and the SDC of each mode. They are
  described in *Rockrose-SRR integration notes*, section "Hand-off views".
- The specification, interface, constraints and integration notes, the
  design review table and the run records.

Sign-off
--------

Both levels are signed off by the sign-off command:

- ``srr_partition``: SIGNOFF PASS, 28 checks passed, setup +0.815 ns, hold
  +0.092 ns, die 760.32 x 1,459.08 um, utilization 62.2%.
- ``srr_top``: SIGNOFF PASS, 30 checks passed, setup +0.142 ns, hold
  +0.070 ns, die 3,584.64 x 1,629.18 um, utilization 14.6%.

The project's scripts passed on the same layouts. The figures, with coverage,
mutants, power and IR drop, are in the README and in the record of run 016.

Open rows
---------

Each row of ``signoff/pending`` stays open with its figure:

- ``check_floorplan/srr_top/utilization``: the top's own utilization is
  14.6% after the tree and repair (run 014e) against 62%. Its own logic is about a fifth
  of the estimate, and three floorplans missed the target (see the
  specification, section "Top utilization").
- ``check_floorplan/srr_top/flat_utilization``: 42.5% over both levels after
  placement, for the same reason.
- ``top_drc_deep``: the deep-mode run of the kit's rules reports 512 off-grid
  corners of one pin box inside the kit's single-port memory, and nothing
  else. Its maximal rule set ended with no marker (run 016).
- ``handoff_check/outputs``: the Liberty views' clock-to-output arcs run up
  to 0.027 ns (partition) and 0.094 ns (top) short of each level's own
  timing, because the view writer leaves out the port wire inside the block.

Known weaknesses
----------------

These fail no check, and are listed so that a user of the block can judge
them:

- Three drawn mutants survive at each level. The partition's are
  ``saturated_q`` and lane 1's ``res_valid`` without their resets, and
  ``send`` stuck at 1 in the zone tag's logic. The top's are the AXI side's
  copy of the core reset and lane 0's ``res_valid`` without their resets,
  and bank 0's shot counts without theirs. The design review, section
  "Mutants that change no port", gives the behaviour that each changes.
  The reset-less flops that keep their clock load 0 at the first clock edge
  inside the reset, so no port shows them under the specified reset rules.
  The tag mutant would show at the partition's own ports with credits
  returned one at a time, and no bench drives the partition alone.
- Reset cases that release 1.0's bench does not apply: one reset alone from
  a random start state, a core reset swept over a configuration commit, an
  AXI reset swept over a core-status read, and both resets over either
  (design review, section "Reset cases"). Its AXI reset pulses at the
  minimum length were one core cycle short of it when they began in the low
  phase of ``axi_clk``.
- The frame run plays zones of about 1,100 cycles, below the shortest
  exposure of 2,500 cycles, and only 67 of its 751 zones carry lane
  results. It keeps the default relabel settings.
- The lane testbench checks its probe pixels against the bench's
  SystemVerilog reference only, and applies no reset in the middle of a
  pixel and no scan enable.
- With one lane the drain takes exactly 2,048 cycles, the limit, and the
  one-lane build runs only ``smoke``, ``workload`` and
  ``relabel_settings``.
- The twelve bench runs of the sign-off list took 42 s together in the
  command's bench check of the release run, above its guidance of 40 s, which lengthens its
  gate simulation and mutant checks. ``smoke`` runs in ``make bench`` and,
  with one lane, in CI, since the command takes at most 12 runs.
- The scan capture simulation watches only the asynchronous reset and set
  pins, with one pattern. The partition holds no reset synchronizer of its
  own.
- The partition abstract leaves each pin's own wire open inside its
  clearance, and grows obstructions around wide metal in every direction.
- The AXI read paths of the top lose over 1 ns between global and detailed
  routing, and the ECO restores them. The top's setup slack at sign-off is
  +0.142 ns, on such a path.
- The flow's own reports read the top's AXI paths more optimistically than
  sign-off (+0.755 ns against +0.142 ns in run 014e), because the flow's
  later stages time the wires with the platform's cut resistances and
  nominal capacitance. Only the top's ECO extracts as sign-off does.

After the release
-----------------

The commits after d615fcf change the testbench and the documents, not the
design or its layout:

- ``reset_edges`` sweeps a core reset, alone and with the AXI reset, over
  each cycle of a configuration commit, and the AXI reset and both resets
  over each cycle of a core-status read. No sweep found a difference from
  the specification. One reset alone from a random start state is still not
  applied, and only DROPPED_1 and STATUS are read across the resets.
- Every reset pulse of the bench holds its minimum length, and a monitor
  fails a run with a shorter one.
- The design review explains the surviving reset mutants as above.

The sign-off command's design, bench, coverage, mutant and gate-level checks
ran again on these commits (run 017). The release's other checks stand on
run 016.

