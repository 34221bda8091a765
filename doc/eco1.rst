==========================================
Rockrose-SRR ECO 1: frame flag counts
==========================================

ECO 1 adds the register ``FRAME_FLAGS`` (per-frame counts of saturated and
relabeled points, with a frame tag) to the routed top of release 1.2, as a
functional ECO. The function is specified in *Rockrose-SRR interface*,
section "Frame flag counts", and in *Rockrose-SRR specification*, section
"Point stream". This document is the ECO's plan: what changes, where the new
cells go, how they are clocked and scanned, what the layout keeps, and the
ECO's own targets. Its counts come from the cone comparison and the patch
report of ``make eco1``.

.. contents::
   :local:

Rules of the ECO
================

- The RTL, constraints and layout scripts of release 1.2 stay as they are.
  ``make`` still rebuilds the release 1.2 partition and top bit for bit.
- The RTL change is ``eco/eco1/rtl.patch`` and the testbench and model
  change ``eco/eco1/bench.patch``. ``make eco1-tree`` applies both to a copy
  of the tree under ``build/eco1/tree``; nothing in ``rtl/``, ``tb/`` or
  ``model/`` changes.
- The partition does not change: its layout, views and sign-off stay those
  of release 1.2.
- The patched RTL is synthesized with the same synthesis script and
  constraints as the top (``build/srr_top_eco1/1_synth.v``). No tool computes
  a functional patch, so the new logic is copied into a copy of the release
  top's final database by script (``flow/eco1/``): the changed pins take a
  hand-written patch netlist around the release's nets
  (``eco/eco1/rectify.v``), and the new module's cone comes from the
  patched RTL's netlist.
- The ECO has its own sign-off configuration, ``srr_top_eco1``, with the
  top's limits, modes, port budgets and exceptions, a ``[frozen]`` table and
  its own targets. The top's release 1.2 configuration stays and still
  signs off the rebuilt release 1.2 top.

RTL change
==========

- New module ``frame_flags`` (instance ``u_frame_flags`` in ``srr_top``):
  two 14-bit counters, ``saturated_count`` and ``relabeled_count``; the held
  counts ``saturated_held`` and ``relabeled_held``; the two-bit ``tag``.
  58 flops and 8 ``clock_gate`` wrappers.
- ``srr_top``: ``point_take`` is the handshake of ``point_valid`` and
  ``point_ready`` between the relabel engine and ``point_out``, the event at
  which ``frame_done`` counts ``FRAMES``; ``point_first`` is row 0, column 0
  of the point on ``point_data``. Bits 49 and 47 of ``point_data`` are the
  flags.
- ``axi_regs``: word 0x013 (address 0x04C) becomes ``FRAME_FLAGS``. It is
  mapped for reads and writes (``word_mapped``), it is a core-status word
  (``read_core``), and the read-data multiplexer selects ``frame_flags``
  there.

Registers whose next state changes
==================================

``flow/eco1/cones.py`` compares, pin by pin, the cone of every register,
clock-gate, macro and block input and output port of the patched RTL's
netlist with the release's synthesized netlist. Where the two cones differ
in structure, random simulation shows a difference, or the SMT solver
(``z3``) decides whether the functions differ. Registers keep their names in
both syntheses; gate names do not matter. Its report is
``build/srr_top_eco1/reports/eco1_cones.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Register
     - Pin
     - Cone and why it changes
   * - ``u_axi_regs.s_axi_rdata[13:0]``, ``[31:16]``
     - D
     - the read-data multiplexer (``read_value``) with the core-reset hold
       (``read_core`` and ``core_reset_seen``): word 0x013 now selects
       ``frame_flags``, and ``read_core`` now includes it. Bits 15:14 of
       ``FRAME_FLAGS`` read 0, as an unmapped word did, so their cones are
       unchanged in function.
   * - ``u_axi_regs.s_axi_rresp[1]``
     - D
     - ``read_mapped``: 0x04C answered ``SLVERR`` in release 1.2
   * - ``u_axi_regs.s_axi_bresp[1]``
     - D
     - ``write_mapped``: a write to 0x04C answered ``SLVERR``
   * - ``u_axi_regs.read_core_q``
     - D
     - ``read_core``, which holds the read against a core reset
   * - ``u_frame_flags.*`` (58 flops, 8 clock gates)
     - all
     - new

315 further pins have cones that synthesis built differently (the address
decode was factored anew) and that the solver proved equal in function; they
are not touched. Every other pin's cone is equal in structure.

The 33 changed pins take their new function from the patch netlist
``eco/eco1/rectify.v`` (44 cells), written around the release's net at
each pin: a read of word 0x013 at the address handshake (``s_axi_araddr``,
``s_axi_arvalid`` and ``s_axi_arready``) with no core reset seen ORs the
held count into ``s_axi_rdata``; the same read without the reset term sets
``read_core_q`` and clears ``s_axi_rresp[1]``; a write of word 0x013
(``write_word`` with ``aw_full``, ``w_full`` and no ``s_axi_bvalid``) clears
``s_axi_bresp[1]``. Word 0x013 read 0 with ``SLVERR`` in release 1.2, so
the release's net at each pin stays the other input. ``cones.py --rectify``
proves every output of the patch equal, by the solver, to the patched RTL's
netlist at its pin, and stops on any other answer (``make
eco1-rectify-case`` plants a patch whose bit 5 reads the wrong count). The
release's read multiplexer stays as it is, and no release cell dies.

The new module's inputs reuse routed nets of the release wherever a net of
the same function exists (by structure, with buffers and drive strengths
ignored, or by the solver); the rest of its cone is copied from the patched
RTL's netlist. New and copied cells have names that begin with ``eco1_``.

Figures from the cone comparison of ``make eco1-cones`` on the release 1.2
top: 33 changed pins on 33 release registers, all given by the patch; 66 new
cells (58 flops and 8 clock gates); 137 copied gates, 44 of the patch and 93
of the new module's cone; 81 routed nets read by the new logic; no release
register or gate removed.

Where the new cells go
======================

- The counters, the held counts, their clock gates and the copied logic
  that feeds only them (148 cells) form one cluster at the mean position of
  the placed cells that the patch cells connect to, which is beside
  ``axi_regs``. Only the few point-stage signals then cross the south
  strip, not the 30 held bits.
- Copied gates of release signals alone (the decode of point (0, 0) and the
  handshake, 11 gates) and the patch cells each start at the mean position
  of the placed cells that they connect to (clock, reset and scan pins
  aside), and cells that reach only new cells take the mean of their
  neighbors, ten times over.
- Every target is held below the partitions' halos, in the south strip,
  where the top's utilization is about 15%.
- The fillers are taken out, the release cells are locked, the new cells are
  legalized, the release cells are unlocked and the fillers go back in. No
  release cell moves.

With every cell at the mean of its connections alone, the incrementer's
gates and the two groups of flops lay up to 1.5 mm apart, and the gated
clocks of the counters and of the held counts arrived up to 0.95 ns apart,
which left the counter-to-held path 0.30 ns short at the slow corner. The
cluster mends both.

Clocks
======

- Each of the 8 new clock gates clocks at most eight flops: the saturated
  and relabeled counters 7 each on two gates per counter, the held counts 8,
  8 (with the tag), 7 and 7. This is the kit's fanout limit of 8, which
  Liberty sets on every net, clock nets included.
- The eight gates hang on one new leaf buffer (``eco1_clkbuf_leaf``, of
  the tree's leaf master) among them, whose input joins the nearest net of
  the ``core_clk`` tree with spare load. No new flop hangs on a leaf
  directly. Nets that feed a partition or a memory are never used: in the
  first ECO layout a gate on the leaf of ``u_part1``'s clock pin delayed
  that clock by 0.43 ns and broke hold at its timestamp inputs. Gates hung
  on separate leaves up to 320 um away arrived up to 0.95 ns apart.
- Each gate drives its flops through a leaf buffer of its own
  (``eco1_clkbuf_gate_0`` to ``_7``), as the tree builder left the
  release's gates. A gate that drove its seven or eight flops straight gave
  them 204 to 273 ps of clock slew at the typical corner, over the 150 ps
  limit (first ECO layouts).
- The ECO script checks the sinks of every clock net that it touched and of
  each new gate's output, and stops on any over eight. The patch report
  (``build/srr_top_eco1/reports/eco1_patch.txt``) lists each gate, its leaf
  and the leaf's sinks. The clock report of the project's scripts gives the
  new sinks' skew against the tree's on the final layout.

Scan
====

- The new flops are made as the kit's scan flops (``sg13g2_sdfrbpq_1``).
  Their scan enable comes from the ``scan_en`` tree net nearest to them, and
  the clock gates' test enables the same way.
- All 58 join one existing top chain of core flops, the one of chains 18 and
  19 that passes nearest to them (chain 18), between two of its flops, in a
  path from the flop nearest the insertion point. The chain table in
  *Rockrose-SRR integration notes* gives the ECO'd top's chains.
- The scan enables of the new cells move to the nearest net of the
  ``scan_en`` tree with spare load; repair then buffers any net over the
  limit.

Resets
======

The flops of each clock gate take their reset from a buffer of their own
(``eco1_reset_0`` to ``eco1_reset_7``), fed from the nearest net of the core
reset tree with spare load. Their clock comes through a new gate on a new
leaf, later than the release flops' clock, and the removal check at their
reset pins was 0.05 ns short at the slow corner in shift mode when they
shared the release flops' reset nets; with their own buffers, repair can
delay their reset alone.

Repair and routing
==================

- Repair (limits with 50% slew and 20% capacitance margin, hold with the
  flow's margins and 0.1 ns more, then setup with 0.3 ns more) runs with
  every release cell and every net that the ECO did not touch held
  (``set_dont_touch``), so it sizes and buffers the new logic alone. The
  extra margins are those by which the routed extraction read worse than
  the estimate of global routing in the first ECO layouts.
- Every net with a new or removed pin loses its wires. Global routing runs
  incrementally, then detailed routing with antenna repair, the top's final
  stage (checks, the three corner extractions and timing reports), the GDS
  and the views, each a make stage with its database saved.

What the layout keeps
=====================

The ``[frozen]`` table of ``srr_top_eco1`` starts from the release 1.2 top's
final DEF and keeps:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kept
     - Reason and exceptions
   * - ports
     - no port is added or removed
   * - pins
     - the pin shapes are the integration's
   * - pin_order
     - the pin edges and order are the integration's
   * - outline
     - the die and core do not change
   * - placement
     - no release cell moves, and none is removed, so the configuration
       lists no exception. A removed cell would be listed by name by
       ``flow/eco1/frozen_except.py``, since it is gone from the start
       database and not moved.

Not kept: the netlist and logic (the ECO changes function), the clock tree
(8 new sinks on its leaves) and the base layers (new cells in the south
strip).

The ECO's own targets
=====================

The patch's counts against the ECO's own targets:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Target
     - What it covers
   * - cells added
     - at most 450
     - 66 new cells, 137 copied gates, 8 reset buffers, the new leaf buffer
       and the 8 buffers behind the gates (220 made by the patch), and
       repair's buffers
   * - cells moved
     - 0
     - every release cell is locked while the new ones are legalized
   * - nets rerouted
     - at most 1,000
     - the net of each added cell, the release nets that gain or lose a pin
       (81 read by the new logic, the 33 changed pins' nets, the clock,
       reset, scan-enable and scan-chain nets that the patch joins), and
       the neighbors that the router rips up
