============================
Rockrose-SRR design review
============================

The architecture was reviewed against the requirements before design work
began, by readers who had no part in it. They worked concrete cases through it
and reported only faults they could show. Rows 1 to 26 are the findings of that
review and rows 27 to 31 those of the second review, held after the
architecture changed. Rows 32 to 35 were read from the records and reports of
release 1.0 after it was released, rows 36 to 40 from those of release 1.1, and row 41 from the first release run of 1.2. The fixes are in *Rockrose-SRR specification* and
*Rockrose-SRR interface*. Rows 42 to 46 are the findings of the review of
ECO 1 (frame flag counts) in the architecture, before the ECO's plan was
written, and rows 47 to 52 those of the review of the ECO's own plan
(*Rockrose-SRR ECO 1*), by a reader who had no part in it, before its layout
was signed off. Row 53 was found by the project's own flat timing of
``scan_en`` on an ECO layout.

Bench runs are named by their plusarg, Murphi models by their name under
``make model``, checks by their make target, and layout runs by their number in
the run records. ``make checks`` holds the floorplan and scan check with its
cases and the withdrawn-macro check case, and ``make signoff-scripts`` the
scan shift, the four-state reset check, flat timing and the clock report.
Both levels and the ECO'd top have passed sign-off, the release 1.2 top last
in the release run of 1.3 (run 028) and the partition and the ECO'd top in
run 029, so ``make signoff`` in this table stands for checks that pass at
both levels and on the ECO'd top (``srr_top_eco1``). A case that no test covers yet is said so in its row.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slots 0 and 1 hit one bin two cycles apart. The second read lands on the
       edge of the first write, the whole word is undefined, and forwarding by
       half takes the other half from it.
     - serious
     - Forwarding by word address, each stage carries the whole word, youngest
       match wins. The SRAM model returns random data on a colliding read.
     - ``hazards`` (gaps 1 to 3), ``update_pipeline``
   * - 2
     - 40 shots all detected by code 30 give a ratio of 1 there and 0/0 after
       it, which the divider turns into a plateau of maximum values.
     - serious
     - ``open = max(N - seen, 0)``, count 0 gives 0, count at or above open gives
       the top code and marks saturation, the divider sees neither.
     - ``coates``, ``make bench-lane`` (the 42 lane cases on the lane alone)
   * - 3
     - A noisy return (52, 61, 58, 60, 49) gives two local maxima two bins
       apart and hides a real second return.
     - serious
     - A peak is the largest within W bins on either side, the second lies more
       than W bins from the first.
     - ``coates``, ``make bench-lane`` (the 42 lane cases on the lane alone)
   * - 4
     - After power-up or a core reset the first zones add into stale counts, and
       a gate simulation starts every bin at 65,535.
     - serious
     - All words of the four macros are written to zero after reset, with
       ``ts_ready`` low.
     - every bench run (the SRAM model starts from random contents),
       ``resets``, ``reset_min``, and the gate simulation of ``make
       signoff``, which runs every bench run on the synthesized and final
       netlists from three random starts and from all ones, memories
       included (passed at both levels, runs 011 and 012)
   * - 5
     - The drain goal of 1,024 cycles fails with one lane, and a one-lane drain
       that clears on the first read loses slot 1.
     - serious
     - Goal ``drain_cycles x lanes`` at most 2,048. One lane reads each macro
       twice and clears on the second pass.
     - ``smoke``, ``workload``, both models at ``LANES = 1`` and 2,
       ``make bench-one-lane`` (``smoke``, ``workload`` and
       ``relabel_settings`` built with ``LANES = 1``, drain bound checked in
       each)
   * - 6
     - The turned macros' Metal4 supply bars run parallel to Metal5, so no via
       lands and the macro supplies stay open.
     - serious
     - Macro grid from TopMetal1 with a strap inside the VDD band at the pin
       edge.
     - the grid step of ``make place`` (run 001), early sign-off in
       ``make ci``, IR drop in ``make signoff``
   * - 7
     - 3,800 scan flops and 20,000 other cells fill 75% of the partition's free
       area once placed.
     - serious
     - Flops held near 10% of cells (two quotient bits per stage, sideband from
       counters). Outline fixed after the first full-size synthesis, then
       derived again from the growth measured in the routed layout, since
       the first outline held 59.4%.
     - runs 002, 004, 007b and 009 (15,039 cells, 17% flops, 62.2% after the
       tree and repair), ``make checks``
   * - 8
     - With the relabel macros in a south strip the top's free area is
       1.44 mm2 for 0.39 mm2 of cells (27%).
     - serious
     - First reported as a miss with its derivation, then the floorplan of
       row 28. The top still misses 62% as built (14.6%, run 014e), because
       its own logic is about 4,400 cells and not 20,000. The miss is open,
       with its derivation in the specification, section "Top utilization".
     - ``make checks`` (reports the miss), runs 002, 003, 006 and 009 to
       012, the three floorplans in the specification, section "Top
       utilization"
   * - 9
     - A long hold on ``pt_ready`` stops the drain and the swap, and later shots
       and timestamps land in the wrong zone.
     - serious
     - A zone whose bank is not free is skipped, counted and emitted as no-data
       points.
     - ``hold`` (skips, no-data points, ``EVENTS``), ``axi`` (zone starts in
       consecutive cycles)
   * - 10
     - A synchronous reset behind a closed clock gate leaves flops unreset, and
       ``pt_valid`` is unknown after reset.
     - serious
     - Every flop has an asynchronously asserted, synchronously released reset
       on its reset pin.
     - four-state reset check in ``make signoff-scripts`` (RTL, synthesized
       and final netlists), ``resets``, ``random``
   * - 11
     - ``tc_*`` passed one more flop than the timestamps, so hits after a
       sub-phase change went to the old sub-phase.
     - minor
     - A second timestamp register matches the two ``tc_*`` flops.
     - ``hazards`` (hits in adjacent cycles across sub-phase changes)
   * - 12
     - The zone change needed a gap in the timestamps that the readout does not
       give.
     - minor
     - The banks are separate macros and swap in the cycle of the zone start.
     - ``hazards`` (hits in the zone-start cycle and the last cycles),
       ``workload`` (no ``ts_ready`` stall)
   * - 13
     - Update latency and drain rate cannot be seen at the ports.
     - minor
     - The SRAM model posts each access to a trace that the bench reads.
     - ``workload``, ``smoke``
   * - 14
     - The drain figure was off by one.
     - minor
     - ``drain_cycles`` counts from the first drain read to the last.
     - ``workload``, ``smoke``
   * - 15
     - A spare register before the read was taken to deepen forwarding.
     - minor
     - Forwarding is two updates deep, as the read timing needs.
     - ``update_pipeline``, ``hazards``
   * - 16
     - The logarithm needs about 8.7 ns in one stage against 7.8 ns available.
     - minor
     - Two stages.
     - ``coates``, ``make bench-lane`` (every table index of the
       logarithm), runs 004 and 005b (+1.086 ns setup at the slow corner)
   * - 17
     - The 1P read margin was overstated, and hold into the macro inputs was
       not counted.
     - minor
     - Budget of about 1.0 ns with setup, hold buffers in the area allowance.
     - runs 003, 005b and 006d, ``make signoff``
   * - 18
     - The skew between ``clk`` and ``axi_clk`` had no bound, and a one-cycle
       core event could fall between two ``axi_clk`` edges.
     - minor
     - Skew allowance as source latency, one-cycle status held as a level or
       sticky bit.
     - ``axi`` (events on both edge parities stay sticky), flat timing in
       ``make signoff-scripts`` (met in runs 015 and 016), ``make signoff``
   * - 19
     - An AXI reset alone changed the configuration at an arbitrary core cycle,
       and unmapped accesses had no response.
     - minor
     - Settings change at zone starts, unmapped accesses answer SLVERR with zero
       data.
     - ``axi`` (unmapped addresses), ``resets``, ``reset_min`` (AXI reset at
       each offset around a zone start)
   * - 20
     - A timestamp of a pixel outside the zone was counted into a zone pixel.
     - minor
     - The tile is compared, mismatches are dropped and counted.
     - ``hazards`` (pixels outside the tile, ``DROPPED_p``)
   * - 21
     - The last rows of a frame never became final, and a start in mid-frame
       used stale window rows.
     - minor
     - Rows 92 to 95 become final at zone 719, rows carry valid bits, frames
       start at zone 0.
     - ``resets`` (frames restart at zone 0 after a reset in mid-frame),
       ``frame`` (all 720 zones, rows 92 to 95 final at zone 719 and
       relabeled against the next frame's zone 0 without a wrap, FRAMES
       after the frame, the first zones of the next frame)
   * - 22
     - In shift the reset synchronizers cleared the chains.
     - minor
     - Reset synchronizers bypassed in test (row 30), no chain ends on a first
       stage.
     - scan shift through every chain in ``make signoff-scripts`` (final
       netlists)
   * - 23
     - The withdrawn-macro check also matched the top's 1P 1,024 x 32 macros.
     - minor
     - The check matches the full macro name.
     - ``make checks`` (a netlist that holds the withdrawn macro fails, one
       with the similar 1P macro passes)
   * - 24
     - Pins lay under the relabel macros, the partition clock pin was on the
       north edge, and the strip had 23 um to spare.
     - minor
     - Top core pins beside the macros, partition ``clk`` on the south edge,
       then the floorplan of row 28 and a 110 um strip.
     - ``make checks`` (pin sides), run 006
   * - 25
     - CI laid out the two levels one after the other, about 45 minutes.
     - minor
     - The partition's LEF and Liberty are committed with their generator so
       both levels lay out side by side.
     - ``make ci``, ``make views-commit``
   * - 26
     - The locked cell ceilings are twice the estimates.
     - minor
     - Not changed. They catch a runaway synthesis, and area is held by the
       utilization and outline targets.
     - run 002
   * - 27
     - The last open shot turns one stray photon into the strongest, saturated
       return (60 shots, 57 counts at code 40, single counts at 60, 80 and 100,
       so open equals count at code 100).
     - serious
     - Programmed minimum of open shots (``MIN_OPEN``, default 8). Below it a
       bin's corrected value is 0 and cannot mark saturation.
     - ``coates`` and ``make bench-lane`` (lane case ``stray_last_photon``)
   * - 28
     - The top's 62% was given up although a floorplan with the relabel macros
       in a wide middle channel reaches it.
     - serious
     - Adopted. Derived from the first synthesis as a middle channel of
       391.68 um and a 58 um strip (run 002). The strip was then widened to
       110 um for routing, which gave 3,584.64 x 1,629.18 um and a channel of
       508.32 um (run 006). The partitions then shrank to their 62% outline
       and the top kept its own, so the channel is 483.36 um (run 009). The
       top's 62% is still missed (row 8).
     - runs 002, 003, 006 and 009, ``make checks``
   * - 29
     - An AXI reset alone can load a corrupt configuration into the core, and a
       core reset alone can corrupt a status read.
     - serious
     - Commit rule. The core's settings commit three cycles after the staging
       load unless the AXI reset was seen, and a status read returns 0 when the
       core reset was seen.
     - ``resets``, ``reset_min``, ``axi``, ``reset_edges`` (status reads with
       both resets released in either order, a core reset in each cycle of a
       commit, the AXI reset and both resets in each cycle of a status read)
   * - 30
     - Scan capture can reset the design from a scanned synchronizer flop.
     - serious
     - ``scan_mode`` makes each reset synchronizer pass its raw reset pin
       through shift and capture.
     - scan shift through every chain with ``scan_mode`` high, and scan
       capture on both final netlists with the synchronizer flops loaded
       asserting, where no flop's reset pin may leave 1 (``make
       signoff-scripts``). The capture fails on a top netlist whose core
       bypass follows ``scan_en``, which the shift passes
       (``make signoff-scripts-cases``).
   * - 31
     - A configuration change can take effect in the middle of a pixel's drain,
       and relabel settings can change within a neighbor search.
     - minor
     - Lane settings latched at drain start, relabel settings at the first
       point of each frame.
     - ``coates`` (settings change every zone), ``reset_min``,
       ``relabel_settings`` (RELABEL committed while a frame's first rows
       leave, the rest of the frame keeps the old settings and the next
       frame, opened at zone 0 without a reset, takes the new ones)
   * - 32
     - The flow and sign-off disagree on the top by 0.6 ns (+0.755 against
       +0.142 ns on the AXI read path in run 016). The stages time wires with
       a tenth of the technology LEF's cut resistance and nominal
       capacitance, so their repairs aim at other wires than the signed-off
       ones, and the AXI read path crossed 900 um of the south strip twice
       on weak drivers.
     - serious
     - Every stage reads the LEF's cuts and the corner's capacitance factor,
       and the final stage extracts each corner as sign-off does. The AXI
       register file is steered to the west end of the south strip by its
       pins.
     - run 018 (worst slacks of flow and sign-off within 0.005 ns at the
       slow corner on both levels; gaps at the top's typical setup and slow
       shift hold named with their cause), ``timing_agreement`` after each
       level in ``make signoff`` (release run 020), with
       ``timing-agreement-case``
   * - 33
     - The project's flat timing and clock report read the flow's nominal
       extraction, so the flat setup slack (+0.731 ns) was looser than the
       top's own (+0.142 ns), and the two were never compared path by path.
     - serious
     - Both read each corner's own extraction in both modes. Boundary paths
       are compared flat, top alone and partition alone.
     - ``make flat-timing``, ``make clock-report`` and ``make
       boundary-timing`` in ``make signoff-scripts``, with
       ``check-boundary-timing-case`` (release run 020)
   * - 34
     - Two hand-off views are not usable as delivered. The Liberty output
       arcs run up to 0.094 ns short of the level's own timing, and the
       hand-off SDC sources the sign-off installation's clock-arrival procedures.
     - serious
     - Each output's port buffer stands at its pin and is kept as placed,
       with no cell between it and the pin. ``make handoff`` writes one
       stand-alone SDC for each mode and corner.
     - ``make handoff-check`` (run 018, release run 020), with
       ``handoff-check-sdc-case``; the top's AXI outputs remain open in
       ``signoff/pending``
   * - 35
     - Two tests that the requirements ask for are missing: each reset alone
       at its minimum from a random start state, and a test that shows
       partition mutant 30, which needs result credits returned one at a
       time.
     - moderate
     - Four sign-off runs start with one reset alone from a random start
       (``reset_alone``), and a bench of the partition alone returns credits
       one at a time (``credits``).
     - ``hazards``, ``coates``, ``axi`` and ``random`` with
       ``+reset_alone``, ``credits`` (release run 020)
   * - 36
     - Neither level has a timing view of the shift mode. Each Liberty view
       is written from the functional constraints, where ``scan_en`` is held
       at 0, so a chip's scan timing gets no model of either level and
       ``scan_en`` has no arc in the partition's view.
     - serious
     - Each level gets a shift view at each corner, written from the shift
       constraints with ``scan_en`` free, so that it carries the setup and
       hold of ``scan_en``. The hand-off check compares the shift views with
       each level's own timing in shift. *Rockrose-SRR integration notes*
       say which view the top's sign-off reads and give the test and reset
       pins' arcs in each view.
     - ``make handoff-check`` (92 of 92 items at each level, runs 023 and
       026), with ``handoff-check-shift-case``
   * - 37
     - The worst shift setup is 1.1 ns tighter flat than at the top alone
       (+12.59 against +13.69 ns in run 020). The shift constraints bound
       the reset pins by a maximum delay that ignores clock latency, which
       flat timing measures to each flop's reset pin, while the
       partition's ``rst_n`` arc already nets out its own clock insertion.
     - serious
     - In shift the reset pins are timed as tester inputs against
       ``scan_clk`` (12 ns and 0 ns), so that recovery and removal count
       the clock latency at both ends. The boundary comparison also takes
       port-to-register, register-to-port and reset paths in both modes,
       and fails where flat timing is tighter than the top alone by more
       than 0.05 ns.
     - run 021 (flat and top alone within 0.02 ns on the reset path at
       every corner), ``make boundary-timing`` (240 paths, runs 023 and 026), with
       ``check-boundary-timing-case``
   * - 38
     - The released top has no deep-mode DRC result. The run on the top of
       release 1.1 was stopped unfinished, and the figure in
       ``signoff/pending`` came from the release 1.0 top.
     - moderate
     - The deep-mode run is made to completion on the top of release 1.1
       and on the top laid out with the new shift constraints.
     - ``make top-drc-deep`` (run 024, on the top GDS that the release run
       026 rebuilt bit for bit)
   * - 39
     - CI took 59 min 50 s alone at release 1.1, twice the aim, and its
       step times had never been compared.
     - moderate
     - CI prints each step's start and duration. The flow and the steps
       that read its layouts run beside the bench checks, and each level's
       three bench builds compile together.
     - runs 022 and 026 (CI alone on the release commit, 730 s)
   * - 40
     - The reset tests are weaker than they read. The ``reset_alone`` check
       of ``ts_ready`` finds a wrong reset domain only from a start where
       ``ts_ready`` is high, the second simulator starts every random-start
       run from one seed, both resets are swept together only in the same
       cycle, only DROPPED_1 and STATUS are read across the resets, and
       partition mutant 30 is caught only by an extra bench that the command
       does not count at a release.
     - moderate
     - ``ts_ready`` is checked through an AXI reset alone from every start.
       Every random-start run draws its start state from its own seed in
       both simulators and prints it. Both resets are swept apart across a
       FILTER write and a DROPPED_1 read, and the ten core-status registers
       are read from the first AXI cycle after every release. No
       ``pt_ready`` pattern of the top's bench returns a partition's credits
       one at a time (section "Mutants that change no port"), so mutant 30
       stays a survivor at a release.
     - ``reset_alone`` runs, ``resets``, ``reset_min``, ``reset_edges`` (release
       run 026), with ``make bench-reset-cases``
   * - 41
     - The release run of commit 19a1154 failed the top's netlist simulation
       (run 025): ``reset_edges`` from the command's random starts, seeds 1
       and 3 on the final netlist, read DROPPED, SKIPPED and FRAMES after
       power-up with their start values. The run asserts both resets before
       the first clock edge, and from a random start the core reset
       synchronizer's output can start low, so the assertion makes no falling
       edge behind it. A simulated register behind a closed clock gate then
       keeps its start state, where the silicon's reset acts on its level.
       The RTL failed in the same way from random starts 3, 4 and 8.
     - minor
     - The core status after power-up is judged from all ones and from the
       four-state start only, and from a random start after every later core
       reset, as in every run. The RTL is unchanged.
     - ``reset_edges`` from random starts 1 to 16 (RTL, Verilator) and 3 and 4
       (the team's simulator), and the release run (run 026)
   * - 42
     - FRAME_FLAGS counters cleared when the next frame opens lose most of a
       frame: the write side opens frame N+1 at zone 0 while rows 92 to 95
       of frame N are still emitted, and a clear without a point handshake
       is never clocked behind a handshake-enabled gate.
     - serious
     - Point (0, 0) loads its own flags into the counters, and nothing else
       but the core reset clears them.
     - ``frame`` (a frame at the shortest exposure with scanned pixels in
       rows 92 to 95, the next frame's zone 0 opening before the last
       point; an abandoned frame followed by a whole one), FRAME_FLAGS
       checked against the model after every frame of ``frame`` and
       ``workload``; the faulty copy that clears at the frame's opening
       fails them (ECO 1 bench cases)
   * - 43
     - Mapping 0x04C changes more than the read multiplexer: the read and
       write responses and the core-read hold depend on the address decode,
       so a read would answer SLVERR, a write SLVERR in place of OKAY, and
       equivalence would fail.
     - medium
     - Every register whose next state differs is carried, found by the cone
       comparison: ``s_axi_rresp[1]``, ``s_axi_bresp[1]`` and ``read_core_q``
       beside the read data.
     - equivalence of the ECO'd netlist with the patched RTL (sign-off's
       ``equiv`` and ``make equiv-srr_top_eco1``, run 027), and the bench's
       reads and writes of 0x04C in ``axi``
   * - 44
     - New clock sinks over IHP's fanout limit of 8: one gate for the 30 held
       bits drives 30 clock pins, and the leaves already hold 8.
     - medium
     - Eight gates of at most eight flops each, each behind a leaf buffer of
       its own, on a new leaf buffer; the patch stops on any touched clock
       net over eight sinks.
     - the sign-off command's electrical and clock checks on
       ``srr_top_eco1`` and the clock report of ``make signoff-scripts-eco1``
       (run 027)
   * - 45
     - A tag paired with ``FRAMES`` stops pairing after about 18 minutes,
       since ``FRAMES`` saturates at 65,535 frames.
     - minor
     - Reads are paired by the tag alone.
     - *Rockrose-SRR interface*, section "Frame flag counts", and the bench's
       check of the tag over five frames
   * - 46
     - A core reset both kept and cleared FRAME_FLAGS.
     - minor
     - A core reset clears it, as it clears ``FRAMES``; only an abandoned
       frame leaves it unchanged.
     - the bench's core-status reads after each reset (``reset_edges``,
       ``resets``), which include 0x04C
   * - 47
     - The bench change was empty: the release bench still expects SLVERR at
       0x04C, so ``axi`` fails on the patched RTL (a read of 0x04C answers
       OKAY at cycle 959), and no run reads FRAME_FLAGS.
     - serious
     - The bench and model patch of ECO 1 maps 0x04C, models the counts at
       the port, and checks the cases of rows 42 to 46.
     - all twelve runs on the patched tree (``srr_top_eco1`` bench), with
       the faulty copies of the patched RTL
   * - 48
     - The plan's leaf rule ("a tree net that drives no buffer") hangs six
       new gates on the net that clocks all of ``u_part1``: its clock pin
       0.19 ns later with 0.32 ns of slew at placement, and hold at its
       timestamp inputs falls from 0.427 to 0.115 ns.
     - serious
     - No net that feeds a partition or a memory takes a new sink. The new
       gates hang on one new leaf buffer that joins the nearest tree net
       with spare load.
     - the first ECO layout (run 027a: ``u_part1``'s clock 0.431 ns later,
       hold at its timestamp inputs −0.109 ns) and the layout of 027h, where
       the sign-off timing, clock and port checks pass
   * - 49
     - ``[frozen]`` keeps placement but listed no exception, while the ECO
       removes 186 release cells.
     - medium
     - The removed cells are written under ``except`` with a reason, by
       ``flow/eco1/frozen_except.py`` from the patch report.
     - the frozen check of ``srr_top_eco1`` (run 027) and
       ``make eco1-frozen-except-check`` with its fault case
   * - 50
     - The patch takes out every filler and places them again, so release
       fill cells would count as removed and moved if placement counted
       fill.
     - medium
     - None needed: the frozen check's placement item counted only the 186
       removed logic cells, and fill belongs to ``base_layers``, which the
       ECO does not keep.
     - the frozen check of ``srr_top_eco1`` (run 027f: 186 changes, all of
       them the removed cells)
   * - 51
     - The ECO's own targets were not in its sign-off configuration, so a
       miss would still pass.
     - medium
     - ``[[goal]]`` entries for cells added, cells moved and nets rerouted.
     - the goals check of ``srr_top_eco1``
   * - 52
     - The derivation of "cells added at most 450" leaves out repair's hold
       buffers on the new paths, reset buffers and diodes.
     - minor
     - The targets stay at most 450 cells added and at most 1,000 nets
       rerouted, with the reset and clock buffers and repair's buffers
       counted under cells added, and the ECO is laid out to meet them: a
       patch netlist around the release's read path in place of a copy of
       the whole read multiplexer (*Rockrose-SRR ECO 1*, section "The ECO's
       own targets").
     - the goals check of ``srr_top_eco1`` (run 029: 264 cells added, 0
       moved, 413 nets rerouted; on release 1.3's ECO'd top, 475 and 1,228,
       it fails, run 029a)
   * - 53
     - A new clock gate's test enable hung on the ``scan_en`` port's own net,
       beside its port buffer: the switch of ``scan_en`` missed hold there
       by 0.054 ns (slow) and 0.071 ns (fast).
     - medium
     - The ECO's scan enables join only nets of the ``scan_en`` tree behind
       its buffer, nearest with spare load.
     - flat timing's ``scan_en`` scene on the ECO'd top
       (``make signoff-scripts-eco1``: setup +12.730 ns, hold +0.277 ns)

Reset cases
-----------

The requirements ask for each reset alone and both together, at the minimum
lengths of *Rockrose-SRR interface*, section "Minimum reset lengths", from a
random start state, in mid-traffic, in each cycle of a transfer between the
clocks, and with an access in the first cycle after the release. The table
names the bench runs that apply each case. Offsets are core cycles.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Case
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
     - both
   * - minimum length
     - ``reset_min`` (in traffic, around a status read), ``resets`` (point
       waiting, zone starts across the release, around a skip),
       ``reset_edges``
     - ``reset_min`` (write in flight, around a zone start), ``reset_edges``
       (around a skip)
     - ``reset_min`` (at once and 3 cycles apart), ``reset_edges`` (in
       traffic, around a skip)
   * - random start state
     - ``reset_alone=core`` (the AXI domain left in its start state, seeds 3
       and 13 in ``hazards`` and ``coates``)
     - ``reset_alone=axi`` (the core left in its start state, seeds 5 and 11
       in ``axi`` and ``random``)
     - ``reset_min`` (random start, seed 7, at once at the minimum),
       ``reset_edges`` (all ones, asserted before the first clock edge, core
       released first)
   * - seed of the random start
     - ``reset_alone=core``: seeds 3 and 13 in both simulators
     - ``reset_alone=axi``: seeds 5 and 11 in both simulators
     - ``reset_min``: seed 7 in both simulators. Each log prints its seed.
   * - ``ts_ready`` through the other domain's reset
     - the AXI port answers through the reset and the clear (``reset_min``,
       ``reset_edges``)
     - ``ts_ready`` keeps its value as the pin falls, and stays high when the
       core is out of its clear: ``reset_alone=core`` and ``reset_alone=axi``
       (an AXI reset alone beside a core out of its clear, from every start),
       and every run, whose ``ts_ready`` must stay high outside a core reset
       and its clear (AXI resets in traffic in ``resets``, ``reset_min``,
       ``axi`` and ``reset_edges``)
     -
   * - mid-traffic
     - ``resets`` (in a drain with status reads in flight, in a zone, with a
       point waiting), ``reset_min``, ``reset_edges`` (at each cycle around
       the last lane results of a drain)
     - ``resets`` (zone 7 of a frame, write half done), ``axi`` (write half
       done)
     - ``reset_edges`` (in a zone with a drain running, timestamps presented
       and a write half done)
   * - each cycle of a transfer between the clocks
     - status read: ``reset_min`` (offsets 0 to 8 from the read request).
       Event: ``resets`` (offsets 0 to 7 after a skip, both ``axi_clk``
       phases). Configuration commit: ``reset_edges`` (``rst_n`` falls in
       each cycle from the zone start ``z`` to ``z + 5``).
     - configuration commit: ``reset_min`` (offsets -5 to 8 from a zone
       start). Event: ``reset_edges`` (from 12 cycles before the first of
       three zone starts to 7 after the third). Status read:
       ``reset_edges`` (offsets 0 to 10 from the request of a DROPPED_1 read
       with the core running and of a STATUS read in the clear).
     - event: ``reset_edges`` (offsets 0 to 7 after the third zone start).
       Configuration commit: ``reset_edges`` (both asserted together in each
       cycle from ``z`` to ``z + 5``). Status read: ``reset_edges`` (offsets
       0 to 10, DROPPED_1 with ``rst_n`` released first, STATUS with the AXI
       reset released first).
   * - both, the second in each cycle of a transfer while the first is held
     -
     -
     - ``reset_edges``: a FILTER write with the first reset in the cycle of
       its handshake and a DROPPED_1 read with the first in the cycle after
       its address handshake, the second 0 to 7 cycles later, ``rst_n``
       first and ``axi_rst_n`` first
   * - access in the first cycle after the release
     - ``resets`` (``tc_zone_start`` held high across the release, zone start
       and timestamps in the first cycle of ``ts_ready``), ``reset_edges``
       (zone start at each edge from 510 to 517 after ``rst_n`` rises)
     - ``resets``, ``axi`` (write and read in the first AXI cycle),
       ``reset_edges`` (read of EVENTS)
     - ``reset_edges`` (write and read in the first AXI cycle, STATUS read
       with the resets released in either order, timestamps held from the
       first core cycle)
   * - every core-status register read from the first AXI cycle after the
       release
     - ``resets``, ``reset_min``, ``reset_edges`` (after every core reset),
       ``reset_alone=axi`` (after the core reset)
     - not read, the core status being kept (see below)
     - ``workload``, ``hold``, ``relabel``, ``resets``,
       ``relabel_settings`` and ``frame`` (both resets at their start),
       ``reset_min`` and ``reset_edges`` (after every release of both; after
       power-up from all ones and the four-state start only, row 41)

What the sweeps of ``reset_edges`` check:

- Configuration commit. The core holds committed settings and the AXI
  registers other, staged ones when the zone start comes. After ``rst_n``
  alone the registers read the staged values, and after both resets the
  defaults. An AXI reset over the first two zone starts after the clear then
  blocks their commits, so zone 0 drains with the settings that the core
  reset left, and its points must show the defaults at every offset. The
  blocked commits would also bring the defaults, so this tells the defaults
  from kept or staged settings, not a blocked commit from one that went
  through.
- Status read. A read whose data handshake came before the reset returns its
  value under the core-reset rule. Any other read is lost. The AXI readies
  and response valids fall at once, and no response comes after the
  release. After the AXI reset alone a DROPPED_1 read and a STATUS read in
  the first AXI cycle after the release answer three cycles after their
  address, and after both resets all ten core-status registers do.
  DROPPED_1 is kept by the AXI reset alone and 0 after both, and STATUS
  reads 0x1 in the clear and 0x2 while ``rst_n`` is still low.
- Both resets across a transfer. Before each case three zone starts in a
  row and a zone of foreign pixels raise ``SKIPPED_p`` and ``DROPPED_p`` in
  every partition. A write of FILTER starts at an AXI edge, and the first
  reset falls in the cycle that ends with its address and data handshake.
  A read of DROPPED_1 starts in the same way, and the first reset falls in
  the cycle after its address handshake, when the value has been taken. The
  second reset falls 0 to 7 cycles after the first, while the first is
  held, with ``rst_n`` first and with ``axi_rst_n`` first, both at their
  minimum. This spans the write from its handshake past its response and
  the read from its address handshake to its data handshake. A write whose
  response handshake came before the AXI reset must have answered OKAY,
  and a read answered before it follows the core-reset rule. No response
  may come in the first four AXI cycles after the AXI release, and from the
  first AXI cycle after the later release the ten core-status registers
  must read their reset values and FILTER its default.

Core status after a core reset. After every release of ``rst_n``, alone or
with ``axi_rst_n``, in ``resets``, ``reset_min`` and ``reset_edges``, after
the core reset of the ``reset_alone=axi`` runs and after both resets at the
start of the other runs, the bench reads the ten core-status registers
(``DROPPED_0`` to ``DROPPED_3``, ``SKIPPED_0`` to ``SKIPPED_3``, STATUS and
FRAMES) back to back from the first AXI cycle after the release. Each must
answer three cycles after its address with its reset value under the
core-reset rule: 0, and STATUS 0x1 in the clear or 0x2 while the core reset
is seen. The register read first moves on by one at each release, so each
one is read in the first cycle after some release of every reset run. Where
the test itself reads in the first AXI cycle (after power-up, and in the
STATUS, EVENTS and traffic cases of ``reset_edges``) or has a read in flight
at the release (the status reads around a core reset in ``reset_min``, the
drain case of ``resets``), these reads follow its answer.

With the minimum lengths the data handshake of a read comes 9.5 core cycles
after its request, so only offset 10 is answered. In the sweep across a
transfer a write was answered before the AXI reset only with ``rst_n`` first
and the second reset 5 to 7 cycles later, and no read was answered, since
the second reset falls at most 7 cycles after the address handshake. No
sweep found a mismatch with the specification, in either simulator.

Each of these checks failed, in the simulator, on one written mutation of a copy
of the RTL or of the bench, none of them kept:

- ``cfg_active`` keeping its value through the core reset (points of zone 0
  with the kept settings)
- the AXI reset synchronizer also driven by ``rst_n`` (the registers read
  their defaults after ``rst_n`` alone), and ``FILTER`` keeping its value
  through the AXI reset (the staged value after both resets)
- ``read_wait`` keeping its value through the AXI reset (a response with no
  read in progress, and reads answered at once)
- a synchronous reset of the AXI read channel (``arready`` and ``rvalid``
  high just after the assertion)
- ``STATUS_IN_RESET`` at 0x3, and DROPPED without its core reset (the reads
  after the release)
- the bench expecting a different value for a read answered before the
  reset, or DROPPED cleared by the AXI reset alone, and each wait and guard
  of the sweeps set so that it must trip

The checks added since release 1.1 fail in ``make bench-reset-cases``, which
runs the bench in the simulator on a copy of the RTL with one fault from
``tests/cases`` and requires each run to fail with the check's own message:

- ``ready_join`` on the AXI reset: ``hazards`` (``reset_alone=core``, seed 3)
  and ``random`` (``reset_alone=axi``, seed 11) fail on ``ts_ready`` falling
  as ``axi_rst_n`` alone falls with the core out of its clear, and
  ``resets`` on ``ts_ready`` low outside a core reset and its clear
- ``sts_skipped`` keeping its value through the core reset: ``resets``
  fails on SKIPPED read after a core reset
- ``s_axi_bvalid`` keeping its value through the AXI reset: ``reset_edges``
  fails on a write response after both resets across a FILTER write. That
  case starts from the random state of seed 2, because from all ones the
  flop is high from power-up and the earlier errors fill the bench's limit
  of printed errors.
- a random start with no ``verilator+seed``, which ``make bench-sim``
  refuses

What the ``reset_alone`` start checks. A run given ``+reset_alone=core`` or
``+reset_alone=axi`` starts from the simulator's random state with both
clocks running, and resets the named domain alone at its minimum length. The
interface specifies only the domain that was reset, so only its own ports are
judged while the other domain keeps its start state:

- after ``rst_n`` alone, ``ts_ready`` and ``pt_valid`` are low at once and
  through the reset, ``ts_ready`` rises at the 516th edge after the release,
  and every histogram half-word was cleared before it
- after ``axi_rst_n`` alone, the AXI readies and response valids are low at
  once and through the reset, a read of ``ID`` in the first AXI cycle after
  the release answers, and ``ts_ready`` keeps its value as the pin falls

Nothing that crosses from the domain still in its start state is judged: its
registers, status, events and the settings that the core commits. That domain
is then reset alone at its minimum in the same way, so the first reset of the
run acts on a design that is random in both domains and the second on one
random domain beside a known one. When the AXI reset came first, the core
status is read after the core reset, and a second AXI reset alone follows.
The run then reads ``ID``, the configuration defaults and the quiet status
and goes on with its own traffic against the reference model. The sign-off
list has no free run, so four runs begin this way in place of both resets at
once.

The reset domain of ``ts_ready`` shows only at a reset that finds it high.
A ``ts_ready`` on the wrong reset keeps its value as ``rst_n`` falls and
loads 0 from the partitions in reset at the next edge, so it differs at the
port for less than a cycle, and only when it was high. From a random start
``ts_ready`` is the registered AND of four random partition readies, high
about one start in sixteen. In release 1.1 a scratch copy with
``ready_join`` on the AXI reset therefore passed from the random starts of
seeds 3 and 13 in Verilator and seed 7 in the other simulator, and failed
only from all ones. Every ``reset_alone`` run now ends its start with an AXI
reset alone beside a core that is out of its clear, where ``ts_ready`` is
high: the AXI reset that follows the core reset in ``reset_alone=core``, and
a second AXI reset after the core reset in ``reset_alone=axi``. ``ts_ready``
must keep its value as the pin falls and stay high through the reset and
the first read, and every run fails when ``ts_ready`` is low outside a core
reset and its clear, which the interface rules out. The same scratch fault
now fails all four runs from their own seeds in the simulator (``make
bench-reset-cases`` runs two of them).

Each random-start run has its own seed in both simulators. The sign-off
list gives each its ``+verilator+seed``, and ``make bench-sim`` draws the
other simulator's random start from the same number (3, 13, 7, 5 and 11)
and refuses a random start without one. The bench prints the seed that the
simulator reports at the start of the log. The sign-off command puts its own
``+verilator+seed+1`` ahead of the run's, and Verilator takes the last one,
so a read of the plusarg would give 1 in every run there.

Bench time. The checks above add 23,563 simulated core cycles to the twelve
runs of the sign-off list (779,346 before, 802,909 after, 3.0%), and no run
was added. Nearly all of it is in ``reset_edges`` (126,948 to 149,657
cycles), where the sweep across a transfer takes about 20,600. No other run
changes by more than 306 cycles. In the command's bench check at the top the
twelve runs took 27.1 s in Verilator before and 26.9 s after, on a loaded
machine. Run back to back on the same machine, the smallest of three times
of each run adds up to 26.5 s before and 28.1 s after, with ``reset_edges``
at 4.3 and 4.8 s. The partition's bench check took 24.7 s after. All are
within the command's 40 s for all runs.

What is not covered:

- The assertion of ``rst_n`` alone shows the reset domain of ``ts_ready`` only
  when ``ts_ready`` starts high. The AXI reset alone beside a known core
  shows it from every start.
- Reads in flight across a reset are of DROPPED_1 and STATUS only. After an
  AXI reset alone the core status is kept, and the bench reads it only as
  DROPPED_1, STATUS and ``SKIPPED_p`` (the sweeps around a skip), because it
  does not model the skip counts with which to compare the others.
- Over a configuration commit both resets are asserted in the same cycle,
  with ``rst_n`` released first. The sweep across a transfer has no zone
  start, so it does not show the settings that the core takes.
- In the sweep across a transfer the first reset falls at one point of each
  transfer. The earlier cycles of the read, from its request to its address
  handshake, have both resets in the same cycle only (the status reads).

Until the release run the bench's AXI reset of ``AXI_RESET_MIN`` cycles
counted from a core falling edge, so a pulse that started in the low phase
of ``axi_clk`` held ``axi_rst_n`` low for 7 core cycles (64.8 ns), under
the minimum of 74 ns. A copy of the bench that printed each shorter pulse
counted 10 in ``reset_min`` and 22 in ``reset_edges``. The pulse now holds
its length in time as well, and a monitor in the bench fails any run whose
``rst_n`` or ``axi_rst_n`` pulse is shorter than its minimum. The monitor
failed ``reset_min`` with the old pulse and ``resets`` with a core pulse
one cycle short. It also found three core pulses of 7 cycles in the status
sweeps of ``reset_edges`` in Verilator only, where the pulse began in the
step in which a cycle ends and Verilator counted that end. The core pulse
now holds its length in time too, and every run passes with the monitor in
both simulators.

``reset_edges`` also checks what the interface leaves open at the end of the
clear. A zone start sampled at edge 510, 511 or 512 after ``rst_n`` rises is
ignored and one at edge 517, the first with ``ts_ready`` high, is taken, as
specified. At edges 513 to 516 the design takes it in all four partitions,
which the specification allows.

Mutants that change no port
---------------------------

Three mutants of the sign-off draw survived every run of the release, and no input
at the top's ports was found that shows them. Each changes internal state
as described.

- ``bank_ctrl``, ``g_shots[0].count`` without its reset. Bank 0's shot counts
  restart when the bank takes a zone, and the lanes read them only while the
  bank drains, which always follows such a zone. The value kept through a
  reset is overwritten before it is used, so the mutant changes only
  ``lane_shots`` in cycles in which no lane loads it.
- ``lane_peaks``, ``saturated_q`` without its reset. The flag is loaded from
  ``level_top`` at bin 0 of every pixel and read with the pixel's result after
  bin 511. A reset restarts the drain at bin 0, so the value kept through a
  reset never reaches ``res_saturated`` in a cycle with ``res_valid``.
- ``result_out``, ``send`` stuck at 1 in the logic of ``tag_zone``. The tag
  then also steps when ``slot`` is 3 and no result is sent. With two lanes,
  slot 3 leaves one cycle after slot 2, so this needs a no-data result of
  slot 3 that waits for a credit. ``result_collect`` takes a partition's four
  results of a zone in a row, and its ready falls only at the first result
  of a zone, so the credits come back in whole zones and a partition in the
  no-data state waits only at slot 0. A partition whose credits come back one
  at a time at its own ports shows the mutant as no-data results with the
  pixels of a later zone. The partition's own bench (``partition_tb``, run
  ``credits``) does this, and catches it (below).

Three more survive the draw: the AXI side's copy of the core reset without
its reset (top 18, ``signal_sync`` in ``u_axi_regs``) and a lane's
``res_valid`` without its reset (top 95, ``u_part0`` lane 0, and partition
97, lane 1 of the partition tested as ``u_part0``, numbered 98 in the draw
of run 017). A flop that has lost its
reset can behave in two ways in reset. Each was written into a scratch
copy of the RTL, on the drawn instance only, and the twelve runs of the
sign-off list and ``smoke`` ran in Verilator:

- Held. The reset branch keeps the flop's value. ``reset_edges`` catches all
  three, because it starts from all ones and asserts both resets before the
  first clock edge. With 18 the first STATUS read after power-up returns 0x2
  in place of 0x1, and with 95 or 97 a result left from before the reset
  abandons the first frame (EVENTS reads 0x10). The other twelve runs pass.
- Clocked. The flop has no reset but keeps its clock, so it loads its next
  state (``meta``, or ``level_valid && last_bin``) at every edge, in reset
  as well. All thirteen runs pass for each of the three, as they did for the
  command's draw in the release run (run 015), so the drawn mutants are
  taken to be of this kind.

The clocked kind is port-equivalent under the reset rules of *Rockrose-SRR
interface*, section "Resets", and no test can catch it. Each of the three
flops is reset by the synchronized reset of its own domain, which falls with
the pin and rises only at the second clock edge after the pin rises. At
least one clock edge therefore falls inside it, however short the pulse on
the pin and wherever it falls against the clock. At that edge the next state
comes from flops of the same domain that are 0 in reset (``meta``, or
``level_valid`` and ``level_bin``), so the mutant loads 0 and equals the
design from then on. Before that edge the stale value reaches only
registers that are held in reset (``core_reset_sync_q`` and ``s_axi_rdata``
in the AXI domain, the result register of ``result_out`` in the partition),
and no path from it reaches a port around them. This holds for either reset
alone and for both, at any length. In shift and capture the synchronizers
pass the raw pins, but the tester holds both resets high there.

A monitor in the scratch copy compared each clocked mutant with the
design's own flop in the same run. They differed only while the flop's
domain was in reset, from the assertion to the next clock edge:

- at power-up in ``reset_edges``, 3.5 ns for each of the three,
- for 18, when the AXI reset came eight cycles into a core reset in
  ``reset_edges``, 13.9 ns up to the next ``axi_clk`` edge,
- for 95 and 97, when a core reset fell half a cycle after a lane result
  was registered, in the sweep of ``reset_edges`` around the last lane
  results of a drain, 4.6 ns.

The only other difference is the random start state of ``reset_min`` up to
the first clock edge, before any reset, when the design's flop is not reset
either.

``saturated_q`` (partition 25) and ``g_shots[0].count`` (top 102) are on
clock gates whose enables are 0 in reset, so both kinds keep the value
through reset there, and the reasoning in the list above applies. Both
kinds of each ran in the same way, and all thirteen runs pass. The
monitor saw the clocked mutant of 102 keep its counts through the resets of
``resets``, ``reset_min`` and ``reset_edges``, and that of 25 keep its start
state through the first reset of ``reset_min`` and ``reset_edges``, and
differ from the design after the release, without a port showing it.

Under the specified reset rules 18, 95 and 97 are then equivalent mutants at
the ports of both levels, and 25 and 102 by the reasoning in the list. These
five stay survivors of the draw, and no bench run was added for them.

Mutant 30 changes no port of the top. The partition's sign-off configuration
therefore has an extra bench, ``partition_tb``, with the partition alone. Its
run ``credits`` credits every result back on its own after a random gap of 1
to 12 cycles, and holds the credits through two overruns, so the zone before
the skips drains late and its no-data results each wait for a credit, slot 3
included. Every result is checked against the reference lane model, with
``sts_skipped`` and ``sts_dropped`` at the end. With the mutant applied by
hand to a scratch copy of ``result_out``, all three seeds fail in both
simulators, on a no-data result that carries the pixel and zone of a later
zone, and they pass on the RTL. In the partition's bench and mutant checks of
run 019 the command's own copy of mutant 30 was caught by ``credits`` with
seed 1, and the draw rose from 28 to 29 of 30 caught. The command counts an
extra bench for mutants and coverage but not at a release, and notes 93.3 %
(28 of 30) for the design's own bench alone, so at a release 30 is a survivor
again.

No input at the top's ports shows mutant 30 with two lanes, so no run of
``srr_tb`` was added for it. The mutant differs from the design only in a
cycle in which ``slot`` is 3 and no result is sent. Lane results of slots 2
and 3 come from the two lanes one cycle apart, so this needs a no-data
result of slot 3 that waits for a credit. At the top, ``result_collect``
returns a credit one cycle after it takes the result out of its buffer, and
it takes a partition's four results of a zone in turn, under
``result_ready`` from the relabel engine. That ready is low only while the
window pair of the head's tile row is occupied, which is the same for all
sixteen results of a zone, or at the first result of a zone that abandons a
frame. ``pt_ready`` acts on it only through the release of a window pair,
so it can hold back a whole zone but never split one. Within a partition's
zone, the takes can then pause only for a result that has not arrived. A
no-data result of slot 3 follows that of slot 2 in the next cycle unless it
waits itself, so the credit of slot 3 always comes one cycle after that of
slot 2, and from the reset, which restores four credits, a no-data result
never waits at slot 3. It waits only at slot 0. The partition's sign-off
bench is ``srr_tb`` with the partition at ``u_part0``, so the same holds at
the partition level. The top's own draw does not hold this mutant (its
mutant 30 is another one, caught by ``workload``).

A scratch copy of the bench counted, in each partition, the cycles in which
a no-data result of slot 3 waited for a credit, and those in which ``slot``
was 3 with no result sent. It ran in the other simulator on ``hold``
(``pt_ready`` held low over 65 zones, then high at random 100%, 60% or 30% of
cycles), ``relabel_settings`` (25%) and ``random`` with seed 2 at 10%. Both
counts were 0 in every partition, against 7,224 to 7,431 cycles per
partition in ``hold`` in which a no-data result of slot 0 waited.
