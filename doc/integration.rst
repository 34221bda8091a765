=================================
Rockrose-SRR integration notes
=================================

Rockrose-SRR turns the TDC timestamps of a 120 x 96 SPAD array into one 64-bit
point per pixel. It is delivered as the hard block ``srr_top``, about
3,667 x 1,667 um, which holds four placed instances of the hard partition
``srr_partition`` and two relabel macros. The TDC readout is its northern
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
independent sources. The rising edges of the two at the block's pins may differ
by at most 0.3 ns either way, and the block's SDC models this as source latency
on ``axi_clk``. The AXI ports are constrained against ``axi_clk`` itself.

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

After ``rst_n`` rises, the block clears its histograms for about 520 cycles
with ``ts_ready`` low. The derivation of the lengths and the effect of each reset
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
     - 20 chains, 16 through the partitions and 4 through the top's own flops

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
per frame. The block absorbs a hold on ``pt_ready`` of about one tile row
(37,500 cycles at the shortest zone). A longer hold makes it skip zones, whose
pixels still leave as points flagged as no data.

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
Inside the block, signals use Metal1 to TopMetal1. The block uses all
routing layers within its outline, so chip wires go around it.

The static IR-drop limit of 3% per rail is used up inside the block, 2.0% in
the partitions and 1.0% at the top, measured from the block's supply pins. The
chip must deliver the nominal supply at those pins.

Hand-off views
==============

``make handoff`` builds the views for both levels from a clean checkout and
writes them to ``build/handoff/srr_top/`` and ``build/handoff/srr_partition/``.
The views are generated and not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the layout, merged with the kit's standard cells and SRAM macros
   * - LEF
     - the abstract, with pins, obstructions and the supply pins on TopMetal2
   * - Liberty
     - the timing model of the ports at the slow and fast corners
   * - netlist
     - the final Verilog netlist, with the kit's cells and macros as leaf cells
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints of modes ``func`` and ``shift``

No view instantiates the withdrawn two-port 1,024 x 32 macro
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``).
