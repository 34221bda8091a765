=================================
Rockrose-SRR integration notes
=================================

Rockrose-SRR turns the TDC timestamps of a 120 x 96 SPAD array into one 64-bit
point per pixel. It is delivered as the hard block ``srr_top``,
3,584.64 x 1,629.18 um (5.84 mm2), which holds four placed instances of the hard
partition ``srr_partition`` and two relabel macros. The TDC readout is its northern
neighbor. Points leave on the south edge and AXI4-Lite enters on the west edge.
The ports and their protocols are specified in *Rockrose-SRR interface*.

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
``axi_clk`` (early -0.3 ns, late +0.3 ns). The AXI ports are constrained
against ``axi_clk`` itself.

Both clocks must run while either reset is asserted.

Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI registers. Both are active
low, may be asserted at any time without regard to a clock, and are released
through synchronizers inside the block, so the chip needs no synchronizer of
its own. They may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - Minimum low time
   * - ``rst_n``
     - 8 ``clk`` cycles (74 ns)
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (74 ns)

After ``rst_n`` rises, the block clears its histograms with ``ts_ready`` low,
which rises at the 516th ``clk`` edge. The derivation of the lengths and the effect of each reset
alone are in *Rockrose-SRR interface*, section "Resets".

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
     - 20 chains, 16 through a partition and on through some of the top's
       own flops, and 4 through the top's own flops alone

In shift, ``scan_clk`` drives both ``clk`` and ``axi_clk``, and the scan ports
have 12 ns of external delay in and out. While ``scan_mode`` is high the reset
synchronizers pass the raw reset pins, so the tester holds ``rst_n`` and
``axi_rst_n`` high through shift and capture. All scan pins are on the south
edge.

Timestamps and the timing controller
=====================================

Each partition has its own timestamp bus on the north edge, directly above it:
``tsN_pixel[11:0]``, ``tsN_code[6:0]`` and ``tsN_valid`` for partition N, 20 bits.
Partition 0 is the westmost. One ``ts_ready`` above the middle channel serves all
four buses. The readout launches from the far end of its column bus, so the
budget is an input delay of 6.0 ns for the buses and an output delay of 6.0 ns
for ``ts_ready``. In normal operation ``ts_ready`` stays high. It is low only in
reset and during the clear that follows a core reset.

The timing controller drives ``tc_zone_start``, ``tc_zone[9:0]``,
``tc_subphase[1:0]`` and ``tc_shot`` into the middle of the north edge, with an
input delay of 4.2 ns. It must present zones in order (0 to 719, then 0 again)
and drive ``tc_subphase`` aligned with the timestamps as they reach the block's
pins, not as the laser fires. Zone starts come at least 2,500 cycles apart at
the highest frame rate (60 frames per second).

Point stream
============

``pt_valid``, ``pt_data[63:0]`` and ``pt_ready`` sit on the south edge below the
middle channel, with an output delay of 4.6 ns and an input delay of 4.6 ns
for ``pt_ready``. On average the receiver must take 16 points per zone, 11,520
per frame. The block absorbs a hold on ``pt_ready`` of about 12 to 15 zones
(30,000 to 37,500 cycles at the shortest zone). A longer hold makes it skip
zones, whose pixels still leave as points flagged as no data.

AXI4-Lite
=========

The AXI4-Lite slave (12-bit address, 32-bit data, no ``AWPROT`` or ``ARPROT``)
sits on the west edge with 8.3 ns of external delay in and out. It takes one
write and one read at a time. Settings written over AXI take effect at the next
zone start.

Port loads
==========

Each input is assumed to be driven by a ``sg13g2_buf_4``, and each output to
drive 20 fF. The chip must keep the wire between the block's pins and its
neighbors' flops within the external delays above.

Power and layers
================

The block's power grid is on TopMetal2, and its supply pins are on that layer.
Inside the block, signals use Metal2 to TopMetal1 (Metal1 only at the cells'
pins). The block uses all routing layers within its outline, so chip wires go
around it.

The static IR-drop limit of 3% per rail is used up inside the block, 2.0% in
the partitions and 1.0% at the top, measured from the block's supply pins. The
chip must deliver the nominal supply at those pins.

Hand-off views
==============

``make handoff`` builds the views of both levels from a clean checkout and
writes them to ``build/handoff/srr_top/`` and ``build/handoff/srr_partition/``,
one folder per level. The views are generated and not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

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
     - the timing model of the ports at the slow (1.08 V, 125 C), typical and
       fast corners, each written in a session with its corner alone
   * - ``<level>.v``
     - the final netlist, with the kit's cells and macros as leaf cells. The
       top's netlist holds the four partition instances as leaf cells, so a
       flat netlist takes the partition's netlist too.
   * - ``<level>.spef``
     - the parasitics of the final layout, one extraction with the kit's RC
       rules, which serves every corner. The top's SPEF stops at the
       partitions' pins.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of modes ``func`` and ``shift``

The LEF and the three Liberty views of the routed partition are also kept
under ``views/`` in the repository, each with a first line that names the
make targets that write and copy it (``make views`` and
``make views-commit``). The top's layout flow reads these, so that both levels
can be laid out side by side. They must be copied again whenever the
partition's layout changes.

The Liberty views are written from the constraints without their driving
cells, so that the slow library does not count into every arc. Neither level
is signed off yet, so the views come from the best routed databases and are
not a release.

No view instantiates the withdrawn two-port 1,024 x 32 macro
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``). The GDS step checks each merged
layout for it and stops when one holds it.
