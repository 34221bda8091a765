=================================
Rockrose-SRR integration notes
=================================

Rockrose-SRR turns the TDC timestamps of a 120 x 96 SPAD array into one 64-bit
point per pixel. It is delivered as the hard block ``srr_top``, which holds four
placed instances of the hard partition ``srr_partition`` and two relabel
macros. The TDC readout is its northern neighbor. Points leave on the south
edge and AXI4-Lite enters on the west edge. The ports and their protocols are
specified in *Rockrose-SRR interface*, and the design in *Rockrose-SRR
specification*. The hand-off views below are built from the layouts of the
release run of release 1.1 (run 020): the partition of run 018d and the top
of run 018e.

Outline and placement
=====================

The block is a 2.2:1 rectangle with its origin at the south-west corner. The
four partitions stand side by side along the north edge, each directly below
its timestamp bus, and the south strip below them holds the top's own logic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``srr_top`` outline
     - 3,584.64 x 1,629.18 um (5.84 mm2)
   * - ``srr_partition`` outline
     - 760.32 x 1,459.08 um, four instances, orientation N
   * - ``u_part0`` to ``u_part3`` origins
     - (10.00, 140.10), (790.32, 140.10), (2,034.00, 140.10) and
       (2,814.32, 140.10) um, west to east
   * - channels between partitions
     - 20.00 um (``u_part0`` to ``u_part1``, ``u_part2`` to ``u_part3``) and
       483.36 um in the middle, which holds the relabel macros and the
       configuration logic
   * - margins
     - 30.00 um above the partitions, 140.10 um below them

Pins
====

Every signal pin lies on the outline. Pins that run north-south are on
Metal4, and pins on the west edge alternate between Metal3 and Metal5. The
table gives each group's position along its edge, measured from the
south-west corner. It is generated from the routed DEF.

.. include:: srr_top_pins.inc

Blockages
=========

The abstract keeps the block's own shapes as obstructions, not whole layers.
The block routes signals on Metal2 to TopMetal1 and its power on TopMetal2
over the whole outline, so chip wires must go around it. The open space that
the abstract shows on Metal5 is between the block's own wires, and the block
was signed off with nothing above it.

.. include:: srr_top_obstructions.inc

Supplies
========

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 V at the
slow corner). Both enter on TopMetal2 straps, 10 um wide and 10 um apart with
a pair every 100 um, which run east-west across the whole outline and are the
block's supply pins. The chip must connect every strap.

.. include:: srr_top_supply_pins.inc

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - ``srr_top``
     - Metal1 rails, TopMetal1 straps 5 um wide at a 50.4 um pitch, and the
       TopMetal2 straps above. The TopMetal2 straps cross the partitions'
       TopMetal1 pins and the relabel macros' grid.
   * - ``srr_partition``
     - Metal1 rails, Metal5 straps 2.2 um wide at 37.8 um, and TopMetal1
       straps 5 um wide at about 51 um, which are its supply pins. The
       histogram macros join TopMetal1 from their Metal4 bars.

The specification's static IR-drop limit of 3% per rail is shared between the
levels, because their drops add. Sign-off feeds each net over the whole of its
block pins on the highest layer, so the top's figure holds when the chip
brings the supply to every strap along its length.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Level
     - Limit
     - Sign-off drop
     - Run
   * - ``srr_partition``
     - 2.0%
     - 0.56 mV (0.05%)
     - 015
   * - ``srr_top``, its own grid
     - 1.0%
     - 0.43 mV (0.04%)
     - 015

The limits leave the chip no share, so the chip must deliver the nominal
supply at the straps. Where the chip feeds the straps at their ends only, the
drop along 3.58 mm of strap is the chip's and is not covered by these figures.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 46

   * - Pin
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 108 MHz (9.259 ns)
     - 25 MHz (40 ns)
     - south edge, below the middle channel
   * - ``axi_clk``
     - 54 MHz (18.518 ns)
     - 25 MHz, same source as ``clk``
     - west edge

The chip must generate ``axi_clk`` from ``clk`` by division by two, rising with
every other rising edge of ``clk``. The block treats the two as synchronous and
crosses between them without synchronizers, so they must not come from
independent sources. The rising edges of the two at the block's ``clk`` and
``axi_clk`` pins may differ by at most 0.3 ns either way. The chip's clock
tree must hold this skew, and the block's SDC models it as source latency on
``axi_clk`` (early -0.3 ns, late +0.3 ns).

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pins. The Liberty views give each port's timing
against its clock pin, with the block's insertion delay included, so chip
timing with the views needs no correction.

In ``shift`` the tester drives one 25 MHz clock (``scan_clk``) into both clock
pins. Both clocks must run while either reset is asserted.

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI registers. Both are active
low, may be asserted at any time without regard to a clock, and are released
through synchronizers inside the block, so the chip needs no synchronizer of
its own. They may be asserted alone or together and released in either order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - Minimum low time, with both clocks running
   * - ``rst_n``
     - 8 ``clk`` cycles (74 ns)
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (74 ns)

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - ``rst_n`` low, and the clear after it
     - ``axi_rst_n`` low
   * - ``ts_ready``
     - low, rising at the 516th ``clk`` edge after ``rst_n`` rises
     - as without reset
   * - ``tc_*``
     - ignored by the partitions, while the configuration commit takes zone
       starts during the clear
     - as without reset
   * - ``pt_valid``
     - low at once, the presented point is lost
     - as without reset
   * - AXI readies and response valids
     - as without reset
     - low, with the readies high again from the third ``axi_clk`` edge after
       ``axi_rst_n`` rises

The effect of each reset on the registers and status, the commit and status
rules around a reset of the other domain, and the derivation of the lengths
are in *Rockrose-SRR interface*, section "Resets".

Port budgets
============

The hand-off SDCs of each level hold these budgets. The top's
external delays are the specification's, except for the scan pins, whose
figures are the project's own:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Edge
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``ts0_*`` to ``ts3_*``
     - north
     - ``clk``
     - 6.0
     -
   * - ``ts_ready``
     - north
     - ``clk``
     -
     - 6.0
   * - ``tc_*``
     - north
     - ``clk``
     - 4.2
     -
   * - ``pt_ready``
     - south
     - ``clk``
     - 4.6
     -
   * - ``pt_valid``, ``pt_data``
     - south
     - ``clk``
     -
     - 4.6
   * - ``s_axi_*``
     - west
     - ``axi_clk``
     - 8.3
     - 8.3
   * - ``scan_in``, ``scan_out`` (``func``)
     - south
     - ``clk``
     - 4.6
     - 4.6
   * - every pin (``shift``)
     -
     - ``scan_clk``
     - 12.0
     - 12.0

Every minimum delay is 0 ns, so the block assumes that an input changes no
earlier than the clock edge, and its outputs change no earlier than that
either. Each input is assumed to be driven by a ``sg13g2_buf_4``, clocks
included, and each output to drive 20 fF. The chip
must keep the wire between the block's pins and its neighbors' flops within
these budgets. The scan pins carry nothing in ``func`` and are timed as the
other south-edge pins. *Constraints*, sections "Ports" and "Partition port
budgets", gives the reasons and the partition's own budgets.

Every budget counts from the mean arrival of the clock at the block's
registers. The flow's SDCs find that point with the sign-off installation's
clock-arrival procedures, so they cannot be read without it. ``make handoff`` therefore writes
one SDC for each mode and corner, in a timing session on the routed layout
with that corner's extraction and Liberty. Each port delay in it names
``-clock`` and, as ``-reference_pin``, the register clock pin nearest the
mean arrival at that corner, and the clocks are propagated. These files
source nothing and are read as they are. The reference pin moves from corner
to corner, so a chip flow must read the SDC of the corner that it times.

The readout must present ``tc_subphase`` aligned with the timestamps as they
reach the block's pins, and zones in order (0 to 719, then 0 again), at least
2,500 cycles apart. ``ts_ready`` is high in normal operation. On average the
point receiver must take 16 points per zone, and the hold on ``pt_ready``
that the block absorbs is given in *Rockrose-SRR interface*, section "Point
stream". The AXI4-Lite slave (12-bit address,
32-bit data, no ``AWPROT`` or ``ARPROT``) takes one write and one read at a
time, and settings take effect at the next zone start.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - ``scan_en``
     - high during shift, also the test enable of the clock gates, 0 in
       mission mode
   * - ``scan_mode``
     - high through shift and capture, 0 in mission mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains, all pins on the south edge

While ``scan_mode`` is high the reset synchronizers pass the raw reset pins,
so the tester holds ``rst_n`` and ``axi_rst_n`` high through shift and
capture. Sixteen chains run through one partition chain each and on through
83 or 84 of the top's own flops. The other four hold the rest of the top's
flops, two for the AXI domain and two for the core. The longest chain has 732
flops, so a full load takes 732 shift cycles (29.3 us at 25 MHz). From
release 1.3 a core chain also holds the 58 flops of ECO 1
(``u_frame_flags``), between two flops of ``u_result_collect``: on the
ECO'd top of the hand-off it is the chain of ``scan_in[18]``, 142 flops
long. The chains below are traced through the final netlists of
the hand-off, the ECO'd top's at the top (``make integration-tables``).

.. include:: srr_top_scan_chains.inc

Switching ``scan_en``
---------------------

``scan_en`` falls before each capture and rises after it while ``scan_clk``
runs. It reaches the scan enable (``SCE``) of all 12,012 scan flops and the
test enable of all 209 clock gates of both levels. Sign-off holds it by case
analysis in every mode, so ``make flat-timing`` times its switch in a scene
of its own. The scene reads the shift constraints without their case
analysis on ``scan_en``, which then takes the shift budget of the other pins
(input delay 0 to 12 ns against ``scan_clk`` from the mean clock arrival,
driven by a ``sg13g2_buf_4``). The partitions are timed flat in each
instance with their own netlists and extractions, with 5% OCV and the shift
uncertainties. The scene fails on a negative slack, on a scan enable that no
path reaches, and on a report line or section that it cannot read. ``make
check-scan-enable-case`` gives ``scan_en`` an input delay of 36 ns at the
slow corner, where the scene must fail on setup alone.

The worst paths, from flat timing on the release 1.2 layouts:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - Corner
     - Check
     - Slack (ns)
     - Endpoint, pin (cell)
   * - slow
     - setup
     - 15.234
     - ``u_part3/g_lane[0].u_lane.u_divider.g_stage[5].u_gate.u_cell``,
       ``SCE`` (``sg13g2_slgcp_1``)
   * - slow
     - hold
     - 0.303
     - ``u_cfg_commit.active[35]$_DFF_PP1_``, ``SCE`` (``sg13g2_sdfrbpq_1``)
   * - fast
     - setup
     - 23.015
     - ``u_part3/g_lane[0].u_lane.u_divider.g_stage[5].u_gate.u_cell``,
       ``SCE`` (``sg13g2_slgcp_1``)
   * - fast
     - hold
     - 0.069
     - ``u_cfg_commit.active[35]$_DFF_PP1_``, ``SCE`` (``sg13g2_sdfrbpq_1``)

At the block's pins these slacks give the setup and hold of ``scan_en``
against each rising edge of ``scan_clk`` at ``clk`` and ``axi_clk``, from the
same run:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Setup before the edge (ns)
     - Hold after the edge (ns)
   * - slow
     - 10.664
     - 1.598
   * - fast
     - 4.099
     - 0.733

On the release 1.2 layouts the chip had to hold ``scan_en`` stable at the
block's pin from 10.67 ns before to 1.60 ns after each rising edge of
``scan_clk`` at the block's clock pins. Both limits come from the slow corner. Against the port
budget the margins are 15.23 ns of setup (slow) and 0.07 ns of hold (fast),
so the input delay of ``scan_en`` may lie between -0.07 ns and 27.23 ns from
the mean clock arrival. The top's shift view gives 10.46 ns and 1.46 ns
against ``clk`` at the slow corner (below, at zero clock slew), 0.20 ns and
0.14 ns less than these figures, so a chip timed with the view alone must
still keep to the flat figures.

The top's hand-off is the ECO'd top (ECO 1), whose scene gives, from flat
timing on its final layout (``make signoff-scripts-eco1``, run 029):

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - Corner
     - Check
     - Slack (ns)
     - Endpoint, pin (cell)
   * - slow
     - setup
     - 14.141
     - ``u_part3/g_lane[0].u_lane.u_divider.g_stage[5].u_gate.u_cell``,
       ``SCE`` (``sg13g2_slgcp_1``)
   * - fast
     - hold
     - 0.038
     - ``u_frame_flags.u_saturated_high_gate.u_cell``, ``SCE``
       (``sg13g2_slgcp_1``)

At the pins, ``scan_en`` may change from 1.616 ns after a ``scan_clk`` edge
at the clock pins until 11.752 ns before the next at the slow corner, and
from 0.766 ns after until 4.446 ns before at the fast corner. A chip with
the ECO'd top must therefore hold ``scan_en`` stable from 11.76 ns before
to 1.62 ns after each rising edge of ``scan_clk`` at the block's clock
pins; both limits come from the slow corner.

Withdrawn memory
================

The kit's two-port 1,024 x 32 macro (``RM_IHPSG13_2P_1024x32_c2_bm_bist``) is
withdrawn. ``make tech`` builds the run-time views of the kit's macros from
``flow/tech/kit_views.tcl``, leaves out every macro named in
``flow/tech/withdrawn_macros.txt``, and stops if a view of one remains. Every
flow stage reads only those views.

The withdrawn-macro check reads each synthesized netlist, each stage's DEF,
each merged GDS and each hand-off GDS and netlist, and stops the build when
one holds the macro. ``make checks`` runs it on a netlist that holds the macro,
where it must fail, and on one with the legal macros whose names come close,
where it must pass.

Hand-off views
==============

``make handoff`` writes the views of both levels to ``build/handoff/srr_top/``
and ``build/handoff/srr_partition/``, and lists every file with its size and
SHA-256 sum in ``build/handoff/manifest.txt``. The views are generated and not
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``<level>.gds``
     - the layout, merged with the kit's standard cells and SRAM macros, and
       at the top with the partition's own GDS
   * - ``<level>.lef``
     - the abstract, with pins and the block's own shapes as obstructions.
       The supply pins are on TopMetal2 at the top and on TopMetal1 in the
       partition. In the partition's abstract the obstructions keep the
       layer's wide-metal spacing (0.24 um on Metal4, 1.64 um on TopMetal1)
       clear around every pin, and reach 0.03 um past its metal wider than
       0.39 um, so a router that keeps only the least spacing from them
       still meets the wide-metal rule. The partition's metal that they
       leave uncovered is each pin's own wire within that clearance.
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - the timing model of the ports in mode ``func`` at the slow (1.08 V,
       125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, the SRAMs at
       -55 C) corners, each written in a session with its corner alone.
       The top's model is timed through the partitions' models of the same
       corner.
   * - ``<level>_shift_slow.lib``, ``<level>_shift_typ.lib``,
       ``<level>_shift_fast.lib``
     - the timing model of the ports in mode ``shift`` at the same corners,
       written in the same way. The top's model is timed through the
       partitions' shift models.
   * - ``<level>.v``, ``<level>_pg.v``
     - the final netlist without and with supply pins. The top's netlist
       holds the four partition instances as leaf cells.
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - the parasitics of the final layout, extracted from the DEF with the
       flow's extraction rules and the technology LEF's cut resistances, as
       sign-off extracts them. The rules hold one nominal model, and the
       capacitance is scaled by 1.12 at the slow corner and by 0.88 at the
       fast one. The top's SPEF stops at the partitions' pins.
   * - ``<level>_func_slow.sdc``, ``<level>_func_typ.sdc``,
       ``<level>_func_fast.sdc``, ``<level>_shift_slow.sdc``,
       ``<level>_shift_typ.sdc``, ``<level>_shift_fast.sdc``
     - the constraints of modes ``func`` and ``shift`` at each corner, with
       the port budgets counted from that corner's reference pin. The first
       line of each names ``make handoff`` and ``scripts/handoff_sdc.tcl``,
       which wrote it from ``flow/constraints/<level>_<mode>.sdc``.

Each Liberty view is written from its mode's constraints without their
driving cells, so that the slow library does not count into every arc. Their
delay arcs carry no on-chip variation, since the chip derates them as it
derates a cell, and their setup and hold arcs include the block's own 5%
derates. The library is named as its file, and the cell as its level. The
partition's LEF and all six of its Liberty views are also kept under
``views/``. The top's layout flow reads the LEF and the functional views
there, and the top's sign-off holds all seven files to the rebuilt ones.

Timing views by mode
--------------------

Each level has one Liberty view for each mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Views
     - Written from
   * - ``func``
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``flow/constraints/<level>_func.sdc``
   * - ``shift``
     - ``<level>_shift_slow.lib``, ``<level>_shift_typ.lib``,
       ``<level>_shift_fast.lib``
     - ``flow/constraints/<level>_shift.sdc`` without its case analysis on
       ``scan_en``

The case analysis holds ``scan_en`` at 1 in ``shift``, which would leave it
without arcs, so the shift views are written with ``scan_en`` free. They then
carry its setup and hold against the clock pins, which a chip's scan timing
needs for the switch between shift and capture. They also carry the arcs of
the functional pins to the flops' functional inputs, which are not selected
while shifting. A chip that times shift with these views therefore checks
those pins at the 25 MHz scan clock as well, which is conservative.

In ``shift`` one scan clock enters both ``clk`` and ``axi_clk`` of the top.
The timing-model writer gives a clock on several ports its arcs at the first
port alone, and times the paths from the others at its largest clock slew,
which put the AXI arcs 0.6 ns late at the slow corner. The views are
therefore written from a copy of the SDC with one clock a port, and every arc
names the pin whose clock launches or captures it, as in ``func``.

The top's sign-off reads the partition's functional view of each corner in
both modes, because the sign-off command takes one Liberty per corner for a
block and times every mode through it. The top is also laid out against the
functional views. In the top's sign-off the shift mode is therefore timed
through the partitions' functional arcs, with ``scan_en`` held at 1. On the
layouts of runs 020 and 023 the partition's shift views agree with its functional
views within 0.0001 ns on every arc that both carry, and differ only by the
arcs of ``scan_en``. The scan chains' crossings of the partitions' pins are
also timed flat in ``shift`` by ``make flat-timing``. ``scan_en`` itself
is held by case analysis in every mode of the sign-off command, so the
command does not time its switch. ``make flat-timing`` times it in a scene
of its own, described under "Switching ``scan_en``" above.

Test and reset pins
-------------------

The arcs of the test and reset pins in each view are given below with their
slow-corner figures on the layouts of run 023, the top laid out with the
shift constraints of run 021 (setup and hold margins against the named clock
pin at zero slew). The arcs on a reset pin are its recovery and removal
checks, written as setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 26 20

   * - Pin
     - Level
     - Functional views
     - Shift views
     - Reason
   * - ``scan_en``
     - ``srr_partition``
     - none
     - setup 4.10 ns and hold 0.58 ns against ``clk``
     - held at 0 in ``func``; free in the shift views
   * - ``scan_en``
     - ``srr_top``
     - none
     - setup 10.46 ns and hold 1.46 ns against ``clk``, setup 1.70 ns and
       hold 1.25 ns against ``axi_clk``
     - held at 0 in ``func``; free in the shift views
   * - ``scan_mode``
     - ``srr_top``
     - none
     - none
     - held at 0 in ``func`` and at 1 in ``shift``. It is static for a whole
       test, set before the first shift and kept through capture, and only
       selects the raw resets at the reset synchronizers, so it needs no
       arc.
   * - ``rst_n``
     - ``srr_partition``
     - setup 2.32 ns and hold 0.66 ns against ``clk``
     - the same arcs
     - the pin reaches the partition's reset tree in both modes
   * - ``rst_n``
     - ``srr_top``
     - setup -1.16 ns against ``clk`` and -1.09 ns against ``axi_clk``, no
       hold
     - setup 5.61 ns and hold 1.41 ns against ``clk``, setup -1.09 ns and
       hold 1.44 ns against ``axi_clk``
     - in ``func`` the pin reaches only its synchronizers, and its hold is a
       false path. In ``shift`` it reaches every core flop and each
       partition's ``rst_n``, and is timed as a tester input, so removal
       is checked too.
   * - ``axi_rst_n``
     - ``srr_top``
     - setup -0.95 ns against ``clk`` and -1.04 ns against ``axi_clk``, no
       hold
     - setup -0.95 ns and hold 1.30 ns against ``clk``, setup 1.54 ns and
       hold 1.48 ns against ``axi_clk``
     - in ``func`` the pin reaches only its synchronizers, and its hold is a
       false path. In ``shift`` it reaches every AXI flop as well, timed as
       a tester input.

Every other pin has the same arcs in both views of a level, within 0.0003
ns, but for the unread AXI inputs (the byte offset and the top byte of
``s_axi_wdata``), which have none in either.

Checks of the views
-------------------

``make handoff-check`` holds each level's views against their sources:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Compared with
   * - LEF
     - the DEF's outline, and its pins by name, direction, count, layer and
       rectangle. The GDS's only top cell, its bounding box and its pin labels
       with their layers.
   * - Liberty
     - the LEF's pins and directions, its supply pins, and the netlist's port
       bits, at each corner
   * - netlists
     - the RTL's top module, elaborated, by port name, width and direction,
       and the supply pins in the netlist with supplies
   * - SPEF
     - the design name, the netlist's ports, and each corner's capacitance
       against the typical one
   * - Liberty arcs
     - the level timed from its own DEF and the corner's SPEF, with its
       clocks, case analysis and load from the hand-off SDC of the view's
       mode, the shift views with ``scan_en`` free and one clock a port as
       they were written, and the top through the partition's hand-off
       views of the same mode: clock to output of each output at 20 fF and
       zero clock slew, early and late, and the setup and hold of each
       input, within 10 ps. The worst path of all path groups is taken,
       since a reset pin reaches both the recovery checks' group and its
       clock's. A port without an arc must have no timed path.
   * - SDC
     - the flow's SDC of the same mode, each read with the corner's SPEF on
       the level's DEF. The hand-off SDC must hold no ``source`` and no
       clock-arrival command, and is read in a session in which both would fail.
       Each of its port delays must name the reference pin that the procedures
       pick, and the worst setup and hold slack of every input and output
       must match within 0.001 ns.

The Liberty items are the same for the views of both modes, and those of the
shift views are named with ``shift/`` before the corner. The check does not
compare the Liberty's pin capacitances and limits, the LEF's antenna figures,
or the GDS beyond its box and labels, which sign-off's DRC and LVS cover. The
top's sign-off also holds the committed partition views to the rebuilt ones
(its ``rebuilt`` check). ``make handoff-check-case`` runs the check on the
partition with one pin of its abstract renamed, where it must fail on the
pin names. ``make handoff-check-shift-case`` runs it with the setup of
``scan_en`` in ``srr_partition_shift_slow.lib`` made 0.09 ns shorter, where
it must fail on that arc alone. ``make handoff-check-sdc-case`` runs it with the
reference pin of the timestamps' minimum delay moved to an SRAM's clock pin in
``srr_partition_func_slow.sdc`` and the outputs' hold budget dropped from
``srr_partition_shift_typ.sdc``, where it must fail on both.

Both SDC sessions time the same layout and parasitics, so a faithful SDC
gives the same slacks, and the 0.001 ns limit leaves room only for the
timer's rounding. On the layouts of release run 020 the largest difference
is below 0.0001 ns at every level, mode and corner, and the reference pins
are those of sign-off's own reading. The moved pin of the case above shifts
the timestamps' setup slack by 0.132 ns. A pin on a register whose clock
arrives within 0.001 ns of the right one would pass the slack item, and the
timer keeps one reference pin for each port and clock, the last one given,
so a wrong pin on a ``-max`` line that a ``-min`` line follows leaves the
slacks as they were. The check therefore compares the pins as well.

Each view session reads its own corner's extraction. On the layouts of run
020 every item passes at both levels, 92 at each with the shift views, and
so it does on those of run 023. The model indexes the
clock-to-output arcs by the whole load on the output's driver, which
includes the port wire inside the block, while a chip timer gives it only
the load outside the pin. Each output's port buffer therefore stands at its
pin, a ``buf_8`` on the top's west edge, with nothing between it and the
pin, and the arcs agree with each level's own timing within 0.008 ns at
every corner. In release 1.0 they ran up to 0.094 ns short.
