=========================
Rockrose-SRR release 1.0
=========================

Release 1.0 is commit d615fcf, as one ``make signoff`` built and signed it
off from a clean checkout with an empty ``build/`` (run 016). The target
took both levels from the RTL to GDS, passed the sign-off command at the
partition and then at the top, and passed the project's scripts, in 184
minutes. ``make handoff`` then wrote every hand-off view in the same
checkout. The layouts are those of runs 009c and 014e, rebuilt bit for bit.

Contents
========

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
========

Both levels are signed off by the sign-off command:

- ``srr_partition``: SIGNOFF PASS, 28 checks passed, setup +0.815 ns, hold
  +0.092 ns, die 760.32 x 1,459.08 um, utilization 62.2%.
- ``srr_top``: SIGNOFF PASS, 30 checks passed, setup +0.142 ns, hold
  +0.070 ns, die 3,584.64 x 1,629.18 um, utilization 14.6%.

The project's scripts passed on the same layouts. The figures, with coverage,
mutants, power and IR drop, are in the README and in the record of run 016.

Open rows
=========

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
================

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
=================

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

