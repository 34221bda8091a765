===========================
Rockrose-SRR specification
===========================

Rockrose-SRR is the depth back end of a short-range automotive flash lidar with
a 120 x 96 SPAD array. It histograms the TDC timestamps of each pixel, corrects
each histogram for pile-up, finds the two strongest returns of the pixel, and
relabels the weak first returns that a saturated neighbor leaves behind. One
64-bit point per pixel leaves on a valid/ready stream. Settings and status are
reached over AXI4-Lite.

We build it on IHP SG13G2 at 108 MHz as four instances of one hardened
partition (``srr_partition``, instances ``u_part0`` to ``u_part3`` from west to
east) and a top (``srr_top``). The TDC readout of the sensor tier is the northern
neighbor and feeds each partition a timestamp bus. The points leave on the
south edge and AXI4-Lite enters on the west edge.

The ports, the register map, the point format, the handshakes and the behavior
at each collision and reset are specified in *Rockrose-SRR interface*. The
chip-level requirements on clocks, resets and views are in *Rockrose-SRR
integration notes*.

Data flow
=========

The array is split into four column bands of 30 columns, one per partition.
Each partition owns 2,880 pixels and takes up to one timestamp per cycle. The
exposure is organized in zones. A zone is a 2 x 2 tile of pixels in each
partition, and the tiles go in raster order, 15 per tile row and 48 tile rows,
so a frame has 720 zones. The timing controller announces each zone with
``tc_zone_start`` and its index on ``tc_zone``, reports each laser shot with
``tc_shot``, and gives the laser-trigger sub-phase on ``tc_subphase``.

A timestamp flows through these steps:

- The partition checks that the pixel lies in the current zone's tile and
  forms the bin address ``{code, subphase}`` (128 codes interleaved with four
  sub-phases, 512 bins per pixel).
- The read-add-write pipeline adds one to the bin in the accumulating bank.
- At the next zone start the banks swap. The finished bank is drained into the
  correction lanes, which apply Coates correction, a box filter and a peak
  search, and each pixel gives one result with two peaks.
- The top collects the results of the four partitions into a window of eight
  rows, applies the relabel rule once a row's neighbors are present, and emits
  the points in raster order.

The interleaved bins follow the interleaved sampling scheme of the reference
paper on zero-overhead averaging and interleaved sampling (section IV). A shot
of sub-phase ``s`` covers only the bins ``(c, s)``.

Partition
=========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``ts_ingress``
     - pin flops with no logic in front, a second register stage, zone check,
       slot and bin decode
   * - ``hist_bank`` x 4
     - one ``sram_2p_512x32`` each, with its read-add-write pipeline, word
       forwarding, drain read and clear
   * - ``bank_ctrl``
     - clear after reset, ping-pong swap, overrun skip, drain sequencer, shot
       counts per sub-phase for each bank, lane settings latch
   * - ``corr_lane`` x ``LANES``
     - Coates correction, matched filter, two strongest peaks
   * - ``result_out``
     - one result per pixel to the top, sent only against a credit

Ingress
-------

The pin flops capture ``ts_pixel``, ``ts_code``, ``ts_valid`` and the global
ready ``ts_ready_in`` with no logic in front of them, because the readout
leaves only about 3 ns of the cycle. A second register stage follows. The
``tc_*`` inputs pass one flop in the top's middle channel and one at the
partition pins, so both streams are two registers deep when they meet.

The pixel number carries the row in bits [11:5] and the column within the
partition (0 to 29) in bits [4:0]. For zone ``z`` the tile is
``tile_row = z / 15`` and ``tile_col = z % 15``. A timestamp belongs to the zone
when ``row[6:1] == tile_row`` and ``col[4:1] == tile_col``. Other timestamps are
dropped and counted in ``sts_dropped``. The slot within the tile is
``{row[0], col[0]}``, so slots 0 and 1 are the even row and slots 2 and 3 the
odd row.

Update pipeline
---------------

Cycle 0 is the cycle in which ``ts_valid`` and the global ready are both high at
the partition pins, which is the cycle of the handshake at the top's pins.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - the pin flops capture the timestamp and the global ready
   * - 1
     - second register, aligned with the ``tc_*`` pin flops
   * - 2
     - accept (valid and ready as captured), zone check, decode, drive
       ``B_ADDR`` and ``B_REN`` of the target macro, sampled at the end of the
       cycle
   * - 3
     - macro read (6.56 ns clock to output at the slow corner), registered at
       the macro pins
   * - 4
     - forward, increment, drive ``A_DIN``, ``A_BM`` and ``A_WEN``, written at
       the end of the cycle

An update therefore takes five cycles from acceptance to write, which is the
bound. All boundaries between the levels are registered.

A macro word holds one bin of two pixels as two 16-bit counts (slot 0 or 2 in
the low half, slot 1 or 3 in the high half). A count saturates at 65,535. Port
A only writes and port B only reads. ``A_DLY`` and ``B_DLY`` are tied to 1.

The macro has no collision handling. A read sampled on the edge of a write to
the same word returns undefined data for the whole word. The read of an update
is sampled before the two updates ahead of it are written (the one accepted one
cycle earlier has not been written, and the one accepted two cycles earlier is
written on that very edge). We handle this with word forwarding:

- every stage in flight carries its whole 32-bit word, its own half incremented
  and the other half as read or forwarded
- forwarding compares word addresses, two updates deep
- a matching update takes both halves from the youngest match
- the write mask covers only the changed half

The outcome for each spacing of two hits is tabulated in *Rockrose-SRR
interface*, section "Histogram updates". The SRAM wrapper's simulation model
returns random data for a colliding read, so the testbench sees the hazard that
the kit's model hides.

Banks and ping-pong
-------------------

Bank 0 is the north pair of macros (``u_hist0`` west, ``u_hist2`` east) and bank
1 the south pair (``u_hist1`` west, ``u_hist3`` east). Slots 0 and 1 use the west
macro of a bank and slots 2 and 3 the east macro. Each bank has four
16-bit saturating shot counters, one per sub-phase.

At a zone start the partition swaps banks in the same cycle when the other bank
is drained, so ``ts_ready`` stays high through normal zone changes. A timestamp
presented at the top's pins in the cycle of ``tc_zone_start`` or later belongs to
the new zone, and so does a shot. The sub-phase of a timestamp is the
``tc_subphase`` presented in the same cycle. Updates still in flight finish in
the old bank, and its drain starts once they are written and the new settings
are committed (see "Lane settings" below).

When the other bank is not yet drained at a zone start, we have an overrun. It
happens only when the point stream has been held up. The partition then skips
the new zone. It accepts and discards that zone's timestamps and shots, counts
the zone in ``sts_skipped``, and later emits the zone's four pixels as results
flagged as no data, in zone order. Every frame therefore still has 11,520
points. The next zone start is checked again in the same way.

After the core reset is released, ``bank_ctrl`` writes zero to all 512 words of
the four macros in parallel. This takes about 520 cycles, during which
``ts_ready_out`` is low and ``sts_clearing`` is high. Both banks are then
drained and accumulation starts at the first zone start after the clear. The
clear also repairs any word that a reset in the middle of a write left
corrupt.

Drain
-----

The drain reads one word per cycle from the draining bank, the west macro first
and then the east one, and clears each word on port A the cycle after it reads
it. The read and the clear of one cycle always address different words, so the
drain does not collide with itself.

- With two lanes, lane 0 takes the low half (slot 0, then slot 2) and lane 1
  the high half (slot 1, then slot 3). 2,048 bins take 1,024 read cycles.
- With one lane, each macro is read twice, slot 0 then slot 1 for the west
  macro and slot 2 then slot 3 for the east one, and words are cleared on the
  second pass. 2,048 bins take 2,048 read cycles.

A pixel's 512 bins enter its lane in 512 consecutive cycles. The drain of a
pixel starts only when its result has a guaranteed place (a credit or a free
entry in ``result_out``), so a drain does not stop in the middle of a pixel. The
testbench's ``drain_cycles`` counts the cycles from the first drain read of a
bank to the last one, both included.

Correction arithmetic
---------------------

The lane works on one pixel at a time and is bit-exact against the reference
model. Bins arrive in address order ``a = 0 .. 511`` with ``code = a >> 2`` and
``s = a & 3``. For each sub-phase ``s``:

- ``N_s`` is the zone's shot count of sub-phase ``s`` (16 bits, saturating)
- ``seen_s`` is the sum of the counts of bins ``(c, s)`` with ``c < code``
  (16 bits, saturating at 65,535)
- ``open = N_s - seen_s`` when ``N_s > seen_s``, else 0
- ``count`` is the bin's 16-bit count

The corrected value ``C`` (16 bits, unsigned) is decided ahead of the divider by
these rules, taken in order:

1. ``count == 0`` gives ``C = 0``.
2. ``open < min_open`` gives ``C = 0``, and the bin cannot mark saturation.
3. ``count >= open`` gives ``C = 65535`` (the top code) and marks the pixel
   saturated. With ``min_open = 0`` a count above zero at ``open = 0`` lands
   here.
4. Otherwise the ratio is below 1 and the divider sees no zero divisor:

   - ``q = floor(((open - count) << 16) / open)``, so ``1 <= q <= 65535``,
     from a restoring divider with two quotient bits per stage (8 stages)
   - ``e`` is the index of the leading one of ``q`` (0 to 15) and
     ``m = q << (15 - e)``, a 16-bit value with ``m[15] = 1``
   - ``i = m[14:9]`` (0 to 63) and ``f = m[8:0]``
   - ``L = e * 4096 + T[i] + (((T[i+1] - T[i]) * f) >> 9)``
   - ``C = min(65536 - L, 65534)``

The table has 65 entries, ``T[k] = round(4096 * log2(1 + k/64))`` for
``k = 0 .. 64``, so ``T[0] = 0``, ``T[1] = 92``, ``T[32] = 2396``,
``T[63] = 4050`` and ``T[64] = 4096``. ``C`` is ``-ln(1 - count/open)`` in units
of ``ln(2)/4096``, that is ``-log2(q / 65536) * 4096``.

The logarithm (leading one, table, linear step) takes two pipeline stages,
because one stage needs about 8.7 ns at the slow corner. Bin index and slot
are regenerated from counters at the divider's fixed latency and are not
carried through its stages, which keeps the lane's flops near 10% of its cells.

Worked values for the testbench (``min_open = 8`` unless given):

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - count
     - open
     - C
     - Path
   * - 57
     - 60
     - 17,705
     - rule 4, ``q = 3276``, ``e = 11``, ``i = 38``, ``f = 192``, ``L = 47831``
       (the exact value is 17,702.6)
   * - 10
     - 100
     - 623
     - rule 4 (exact 622.6)
   * - 1
     - 2
     - 4,096
     - rule 4 with ``min_open = 0``, ``q = 32768``, ``L = 61440``
   * - 1
     - 1
     - 0
     - rule 2
   * - 1
     - 1
     - 65,535
     - rule 3 with ``min_open = 0``, pixel saturated

Matched filter
--------------

The filter is a box of ``W`` bins over the corrected series in address order,
``F[a] = C[a-W+1] + ... + C[a]`` with bins before 0 counted as 0 and
``W = cfg_filter_width + 1`` (1 to 8). ``F`` has 19 bits. The intensity series is
``P[a] = min(F[a] >> 5, 16383)`` (14 bits), and the peaks are found on ``P``.
Because the bins interleave the four sub-phases, ``W = 4`` spans one TDC code.

Peaks
-----

Bin ``a`` is a candidate when ``P[a] > 0``, ``P[a] > P[b]`` for every ``b`` in
``[a-W, a-1]`` and ``P[a] >= P[b]`` for every ``b`` in ``[a+1, a+W]``, with ``b``
limited to 0 .. 511. Two candidates are therefore always more than ``W`` bins
apart, and a ripple of one return cannot be a second peak.

- The first peak is the candidate with the largest ``P``, the earliest bin on a
  tie.
- The second peak is the largest of the other candidates, the earliest on a
  tie, and ``peak2_valid`` is set when one exists.
- A peak's range is its bin address (9 bits) and its intensity is ``P[a]``
  (14 bits).
- With no candidate at all both peaks are zero and ``peak2_valid`` is 0.

A streaming lane keeps the last ``2W + 1`` values of ``P`` (up to 17 x 14 bits)
and registers for the best and second candidates. The lane's latency from bin
511 to its result is fixed and at most 40 cycles.

Saturation
----------

A pixel is saturated when any of its bins took rule 3, or when a first peak
exists and its intensity is at or above ``cfg_sat_level``.

The minimum of open shots guards against a single late photon. Take ``N = 60``
shots of one sub-phase, 57 counts at code 40 and single counts at codes 60, 80
and 100, with the default ``W = 4``. Without the minimum, code 100 has ``open = 1 = count`` and would give
the top code, a saturated pixel and a first peak (``P = 2047``) far above the
real return at code 40 (``P = 553``). With the default ``min_open = 8`` codes
60, 80 and 100 give 0 and the real return stays the first peak.

Lane settings
-------------

The filter width, saturation level and minimum of open shots are latched by
``bank_ctrl`` in the first cycle of a bank's drain and held until its last
result, so a configuration change cannot take effect within a pixel or between
the pixels of one zone. The drain of the bank that a zone start closes begins
no earlier than the fifth cycle after that zone start at the top's pins, after
``cfg_active`` has taken the values committed at that zone start. When credits
delay a drain, it takes the values committed at the latest zone start before
it.

Results
-------

``result_out`` sends one result per pixel, in zone order and in slot order 0 to
3 within a zone, only while it holds a credit. The top grants four credits per
partition after reset and returns one for each result it has taken out of its
buffer. A skipped zone gives four no-data results with zero peaks and all other
flags clear. The port-level protocol is in *Rockrose-SRR interface*, section
"Results and credits".

Top
===

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``tc_ingress``
     - registers ``tc_*`` in the middle channel and fans them out to the
       partitions
   * - ``ready_join``
     - ANDs the four partition readies into one flop beside the ``ts_ready``
       pin and feeds that flop back to the partitions as the global ready
   * - ``result_collect``
     - takes the results of the four partitions and writes them into the
       window, returns credits
   * - ``relabel``
     - eight-row window of per-pixel peaks in two ``sram_1p_1024x32``, the
       relabel rule, raster order out
   * - ``point_out``
     - 64-bit points from a two-entry skid buffer, so ``pt_ready`` only reaches
       flops
   * - ``axi_regs``
     - AXI4-Lite slave and registers on ``axi_clk``, configuration commit and
       status capture

Ready join
----------

Each partition drives ``ts_ready_out`` from a flop. The top ANDs the four into
the ``ts_ready`` flop beside the pin, and that flop goes back to each
partition's ``ts_ready_in``. One ready serves all four timestamp buses. It is
low only in reset and during the clear after reset, because a zone change and
an overrun do not stop the timestamps. Since all partitions start and end their
clear in the same cycle, the one-cycle lag of the joined ready cannot lose a
timestamp.

Result collection
-----------------

``result_collect`` holds four results per partition, the number of credits.
It writes each result into the window at address
``(row mod 8) * 120 + column``, with the global column ``30p + col`` for
partition ``p``. Macro A takes the first peak and the saturated, no-data and
second-peak flags (26 bits), and macro B takes the second peak (23 bits). Each
row has a valid bit for the current frame.

The top follows the zone sequence. It starts a frame at the results of zone 0
and emits points only for frames that started at zone 0, so after a reset in
the middle of a frame the results up to the next zone 0 are taken (their credits
return) and discarded. If a result's zone is not the next one in sequence, which
happens only when the timing controller breaks the zone order, the frame in
progress is abandoned, its remaining points are not emitted and ``EVENTS[4]`` is
set.

Relabel window and rule
-----------------------

The window holds eight rows of 120 pixels (960 of the 1,024 words). When tile
row ``t`` is complete (zones ``15t`` to ``15t + 14`` from all four partitions),
rows ``2t`` and ``2t + 1`` are present, so rows ``2t - 2`` and ``2t - 1`` are final.
Rows 92 to 95 become final when zone 719 is complete. Final rows are relabeled
and emitted in raster order. The eight rows cover the six rows that a pair of
final rows needs (two above and two below) and the two rows that the next tile
row writes.

For a pixel ``P`` that is not saturated, not no-data and has a second peak, the
top looks for a pixel ``S`` at a Chebyshev distance of 1 or 2 inside the array
that is saturated and not no-data, and for which both hold:

- ``|range1(P) - range1(S)| <= tolerance``
- ``intensity1(P) * 256 < fraction * intensity1(S)``

When such an ``S`` exists, ``P``'s first and second peaks are swapped and its
relabeled flag is set. Neighbors beyond the array edge do not exist. A
saturated pixel is not relabeled, so the order in which pixels are relabeled
does not matter. The tolerance and fraction are latched at the first point of
each output frame, so one frame uses one pair of settings.

Point stream
------------

``point_out`` holds a two-entry skid buffer, so ``pt_valid`` and ``pt_data``
come from flops and ``pt_ready`` goes only to flops. Points leave in raster
order, 11,520 per frame, including the no-data points of skipped zones.

AXI registers and configuration commit
--------------------------------------

``axi_regs`` runs on ``axi_clk``. Configuration and status cross between the
domains as timed paths without synchronizers, which the synchronous
``axi_clk`` allows. An asynchronous reset of one domain can still corrupt a
value that the other domain samples, so both directions follow a commit rule.

- Configuration. The top's core-domain ``cfg_stage`` loads the AXI
  configuration registers in the cycle of the registered zone start in the
  channel. ``cfg_active`` loads ``cfg_stage`` three core cycles later,
  unless ``axi_reset_seen`` is set in that cycle, in which case it keeps its old
  value and the next zone start tries again. ``axi_reset_seen`` is a two-flop
  synchronizer (``signal_sync``) on the raw ``axi_rst_n`` in the core domain,
  ORed with its value one cycle earlier. ``cfg_active`` drives the partitions'
  ``cfg_*`` ports and the relabel settings.
- Status. A read of a core-status address captures the value into a holding
  register at the address handshake, and the response comes three
  ``axi_clk`` cycles later. If ``core_reset_seen`` (the same synchronizer and
  stretch on the raw ``rst_n`` in the AXI domain) is set in any of those
  cycles, the core fields read as 0.

Status that the core raises for a single cycle is held as a level or a sticky
bit in the core, because ``axi_clk`` samples only every other core edge. The
register map and the exact timing are in *Rockrose-SRR interface*, sections
"Register map" and "AXI4-Lite".

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``clk``
     - 9.259 ns
     - all of the partitions and the top's core logic, mode ``func``
   * - ``axi_clk``
     - ``axi_clk``
     - 18.518 ns
     - ``axi_regs``, mode ``func``
   * - ``scan_clk``
     - ``clk`` and ``axi_clk``
     - 40 ns
     - scan shift, mode ``shift``

``axi_clk`` is generated outside the block as the core clock divided by two. It
rises with every other rising edge of ``clk``, and the SDC declares it
synchronous to ``core_clk``. The two clocks may be skewed at the pins by up to
0.3 ns either way, which the SDC gives as source latency on ``axi_clk`` (early
-0.3 ns, late +0.3 ns). A path between the domains is timed from a launching
edge to the next capturing edge, which is one core period in the worst case
because every ``axi_clk`` edge coincides with a ``clk`` edge. Hold on these paths
is checked at the coincident edge with the skew allowance added.

There are no asynchronous clocks. Uncertainty is 0.28 ns for setup and 50 ps
for hold in both modes. The core clock enters on the south edge below the
middle channel and reaches each partition's ``clk`` pin on its south edge. The
AXI clock enters on the west edge and serves only the west end of the south
strip.

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low. Each is asserted
asynchronously and released through ``reset_sync`` (two flops) in its own
domain. All flops in the design take their reset on the asynchronous reset pin,
so reset does not depend on a clock gate being open. The top passes its
synchronized core reset to the partitions' ``rst_n`` ports, and the partitions
use it directly and hold no synchronizer.

While a domain is in reset, or the histograms are being cleared, its ports
accept nothing (``ts_ready``, ``pt_valid``, the AXI ready and response valid
signals are low). An AXI reset alone returns the registers to their defaults,
which the core takes at a later zone start under the commit rule. A core reset
alone leaves the AXI registers as they are. The effect of each reset alone and
of both, the minimum lengths and their derivation are in *Rockrose-SRR
interface*, section "Resets".

Scan and clock gating
=====================

The design has full scan in mode ``shift``, with ``scan_clk`` on both clock pins
and ``scan_en`` high. The top has 20 chains. Each partition has four
(``scan_in[3:0]``, ``scan_out[3:0]``), so the four partitions hold 16 of the top's
chains and the top's own flops form the other four. Chains are stitched by the
flow. ``scan_out`` is tied to 0 in the RTL.

``scan_mode`` is high through shift and capture and low in ``func``, where the
SDC holds it by case analysis. While it is high, each ``reset_sync`` passes its
raw reset pin instead of its synchronized output, so a scanned synchronizer
flop cannot reset the design during capture. The tester holds ``rst_n`` and
``axi_rst_n`` high in shift and capture. No chain ends on the first stage of a
synchronizer.

Each clock gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1`` with
``SCE`` tied to ``scan_en``, so gated flops shift. Clock gating is used at both
levels, on wide register groups that load on an enable:

- configuration and shadow registers
- counters while they idle
- the relabel window registers
- lane registers between drains

Floorplan
=========

Utilization is the standard-cell area after clock tree synthesis and repair
over the core area less the macros, with the partitions counted as macros at
the top. The target is 62% at both levels.

Partition outline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - outline
     - about 813 x 1,598 um, 1.299 mm2
   * - macros
     - four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um),
       0.603 mm2
   * - free area
     - 0.697 mm2
   * - cell area at 62%
     - 0.432 mm2, 18 um2 per cell at 24,000 cells
   * - center column
     - 813 - 2 x 219.77 = 373 um wide
   * - height beside the macro stacks
     - 1,598 - 2 x 685.49 = 227 um

The four macros are turned a quarter, so each is 219.77 um wide and 685.49 um
tall, and two are stacked on the west edge and two on the east edge. Their pin
edges (a long edge, with all signal pins on Metal2) face the center column. The
ingress and ``bank_ctrl`` sit at the north end of the center column below the
``ts_*`` and ``tc_*`` pins, the lanes and ``result_out`` at the south end above
the ``res_*``, ``cfg_*`` and ``sts_*`` pins, and each ``hist_bank`` along its
macro's pin edge. The address pins sit in the middle of the edge and the two
16-bit halves at either end, so each half's incrementer is placed at its end.

The area closes only with the flops held near 10% of the cells. A scan flop
(``sg13g2_sdfrbpq_1``) is 63.5 um2 and other cells average about 10 um2. At
24,000 cells that gives 2,400 x 63.5 + 21,600 x 10 = 0.368 mm2 after synthesis,
and the clock tree and repair add 15 to 20%, which gives 0.42 to 0.44 mm2, or
61 to 63%. With 3,800 flops, as a first estimate had, the placed area would be
about 0.51 mm2 (75%). That is why the divider makes two quotient bits per stage
and the lanes regenerate their sideband from counters. The hold buffers into
the macro inputs (a few hundred per partition) are part of the 15 to 20%. The
outline is fixed after the first full-size synthesis.

Top outline
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - outline
     - about 3,667 x 1,667 um (2.2:1), 6.11 mm2
   * - partitions
     - 4 x 1.299 = 5.197 mm2, 10 um from the north edge
   * - relabel macros
     - two ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um), 0.280 mm2
   * - free area
     - 6.113 - 5.197 - 0.280 = 0.636 mm2
   * - own cells
     - about 20,000 cells, about 0.39 mm2 placed, 61% of the free area
   * - plain channels
     - 20 um between ``u_part0`` and ``u_part1`` and between ``u_part2`` and
       ``u_part3``
   * - middle channel
     - about 355 um between ``u_part1`` and ``u_part2``
   * - south strip
     - about 59 um below the partitions
   * - west and east margins
     - 10 um each, as at the north edge

The outline is derived from the utilization target. The top's own cells need
0.39 / 0.62 = 0.629 mm2 of free area. With the partitions and the relabel
macros the core must then be 5.197 + 0.280 + 0.629 = 6.106 mm2, and a 2.2:1
rectangle of that area is 3,665 x 1,666 um, which we round to 3,667 x 1,667 um.
The width splits as 2 x 10 + 4 x 813 + 2 x 20 + 355 = 3,667 um and the height
as 10 + 1,598 + 59 = 1,667 um.

The relabel macros sit in the middle channel, stacked, so the south strip no
longer has to be as tall as a macro. An earlier floorplan put them in a south
strip of about 380 um, where the top's free area grew to 1.44 mm2 and the
utilization fell to 27%. Each macro is turned a quarter (R90, 336.46 um wide and
416.64 um tall) so that its pin edge faces east, and both are stacked at the
south end of the channel against its west side. Beside the macros the channel
has about 18 um left, to be shared between the gap to ``u_part1`` and the band
east of the pins that holds the read-data flops and the input drivers, which
the 1.0 ns read budget needs close to the pins. This band is the tightest point
of the floorplan. Widening the channel at a fixed 2.2:1 aspect costs about 3
points of utilization per 10 um. ``tc_ingress`` and the ready join sit at the
north end of the channel under their pins, and ``result_collect`` and
``relabel`` between them and the macros. The 20 um plain
channels meet the requirement of 40 um at most. The south strip holds
``point_out`` and the port logic below the middle channel and ``axi_regs`` at its
west end.

The strip's height comes from the outline and not from its wiring, so we
check its routing early. East-west top signals can only use Metal3 and Metal5
there (TopMetal1 runs north-south and TopMetal2 carries power), about 280
tracks in 59 um. At its busiest cut, west of the middle channel, the strip
carries the results and credits of ``u_part0`` and ``u_part1`` (146 wires), the
shared ``cfg_*`` bus (33), the status of ``u_part2`` and ``u_part3`` on its way to
``axi_regs`` (66), the configuration registers on their way to ``cfg_stage`` (50)
and the top's own status (about 25), about 320 wires in all. The first top
routing decides whether the strip must grow. Each 10 um of strip height adds
0.037 mm2 of free area and costs about 3 points of utilization.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - top north
     - ``tsN_*`` above partition N, ``ts_ready`` and ``tc_*`` above the middle
       channel
   * - top south
     - ``pt_*``, ``clk``, ``rst_n``, ``scan_*`` below the middle channel
   * - top west
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
   * - partition north
     - ``ts_*``, ``ts_ready_in``, ``ts_ready_out``, ``tc_*``, above the center
       column
   * - partition south
     - ``clk``, ``rst_n``, ``res_*``, ``cfg_*``, ``sts_*``, ``scan_*``, below the
       center column

No top pin lies under a macro.

Layers and power
----------------

Partition signals use Metal1 to Metal5. The partition grid is on Metal5
(horizontal in this kit) and TopMetal1 (vertical), with the supply pins on
TopMetal1. Once a macro is turned, its Metal4 supply bars run east-west,
parallel to Metal5, so no Metal5 via can land on them. We reach them from
TopMetal1 through a macro grid, with a TopMetal1 strap inside the VDD band at
the pin edge (47 um wide on the 2P macro, 38.8 um on the 1P macro) and further
straps over the array bars.

The top routes signals on Metal1 to TopMetal1 and carries its power on
TopMetal2, joined to the partitions' TopMetal1 pins. The relabel macros get the
same macro grid as the partition's macros. Where two TopMetal2 lines run side
by side for more than 50 um and one of them is wider than 5 um, they are kept
5 um apart, in straps and rings too.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add, with 2.0% inside a partition and 1.0% at the top.

Timing budgets
==============

The port budgets follow from the clock period, the external delays and the
setup uncertainty. All figures are at the slow corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Path
     - Budget
   * - timestamp pin to partition pin flop
     - 9.259 - 6.0 - 0.28 = 2.98 ns
   * - ready flop to ``ts_ready`` pin
     - 2.98 ns, with the flop beside the pin
   * - partition ready flop to ready flop, and back to the partition pin flops
     - one cycle, 9.259 - 0.28 = 8.98 ns less clock to output and setup, across
       about 1.42 mm each way
   * - ``tc_*`` pin to channel flop
     - 9.259 - 4.2 - 0.28 = 4.78 ns
   * - channel flop to partition ``tc_*`` pin flops
     - one cycle across about 1.42 mm
   * - partition result flops to ``result_collect``, credits back, ``cfg_active``
       to the partitions
     - one cycle across about 1.5 mm
   * - core to AXI and AXI to core (configuration, status)
     - 9.259 - 0.28 - 0.3 = 8.68 ns, across up to about 3 mm (status of
       ``u_part3`` to ``axi_regs``)
   * - point flops to ``pt_*`` pins, ``pt_ready`` pin to flop
     - 9.259 - 4.6 - 0.28 = 4.38 ns
   * - AXI pin to flop, flop to pin
     - 18.518 - 8.3 - 0.28 = 9.94 ns, and no path from an AXI input to an AXI
       output
   * - 2P macro read to pin flop
     - 9.259 - 0.28 - 6.56 x 1.05 - setup, about 1.8 ns
   * - 1P macro read to pin flop
     - 9.259 - 0.28 - 7.25 x 1.05 - setup, about 1.0 ns
   * - scan ports in ``shift``
     - 40 - 12 - 0.28 = 27.72 ns

The macro read figures are the Liberty values at a sharp clock edge and one
flop's load, and they grow by up to 0.3 ns with slow clock edges and long wires,
so the macro clocks are driven sharp and the read data is registered at the
pins with no logic in between. Hold into the macro inputs is 0.85 ns (address)
to 1.03 ns (data and mask) at the slow corner, which needs a few hundred delay
cells per partition near the pin edges.

The partition's port budgets are derived from the top's wires and are not
locked. A top flop that drives the partition gets 3.5 ns for its clock to
output and the wire to the partition pin, and the partition keeps the rest of
the cycle. A partition output that a top flop captures leaves 6.0 ns for the
top's wire, because that wire is the long one (about 1.4 mm).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Partition ports
     - Constraint (``core_clk``, mode ``func``)
   * - ``ts_pixel``, ``ts_code``, ``ts_valid``
     - input delay 6.4 ns (the top's 6.0 ns and 0.4 ns of top wire), 2.58 ns
       inside
   * - ``ts_ready_in``, ``tc_*``, ``res_credit``, ``cfg_*``, ``rst_n``
     - input delay 3.5 ns, 5.48 ns inside
   * - ``ts_ready_out``, ``res_*``, ``sts_*``
     - output delay 6.0 ns, 2.98 ns inside
   * - all ports in ``shift``
     - 14 ns in and out (the top's 12 ns and up to 2 ns of top wire)

The flat timing check across the hierarchy times both sides of each crossing
together.

Throughput
==========

The shortest zone exposure is 2,500 cycles (60 frames per second, 720 zones a
frame, 108 MHz). Within it a partition must drain the previous zone's 2,048
bins.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step, cycles after the zone start
     - ``LANES = 2``
     - ``LANES = 1``
   * - in-flight updates written, settings committed
     - 5
     - 5
   * - drain reads
     - 1,024
     - 2,048
   * - bank free after the last clear
     - about 1,030
     - about 2,054
   * - margin to the next zone start
     - about 1,470
     - about 446

The lane latency (at most 40 cycles) and the four result transfers overlap the
next zone and do not hold the bank. The targets that the workload run measures
are ``drain_cycles x lanes`` at most 2,048, an update latency of at most five
cycles, no ``ts_ready`` stall after the start-up clear, and no skipped zone with
the point stream always ready.

The top receives 16 results per zone, one per 156 cycles on average, and emits
the same number of points. A neighbor search on a single-port macro reads up to
24 neighbors' first peaks and the pixel's own words, about 26 accesses, and a
search that slides along the row needs only the five new words of the next
column. Either fits the budget of 156 cycles per point. Final rows come in
pairs, 240 points per tile row of 15 zones (37,500 cycles), so one pair must be
relabeled before the next pair becomes final.

A hold on ``pt_ready`` is absorbed by the window for about one tile row (15
zones, 37,500 cycles at the shortest exposure), plus the zone waiting in each
partition's second bank. A longer hold leads to skipped zones, which leave as
no-data points, and not to wrong points.

Sizing parameter
================

``LANES`` in ``srr_pkg`` sets the correction lanes per partition, 1 or 2,
planned at 2. A lane is about 9,000 cells, so a partition is about 24,000 cells
with two lanes and about 15,000 with one. With one lane the drain takes 2,048
cycles and still fits the shortest exposure. The parameter is chosen once after
the trial synthesis, and the top instantiates the partition without parameter
overrides.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Cells
   * - partition, ``LANES = 2``
     - about 24,000
   * - top, its own
     - about 20,000
   * - all
     - about 116,000 and 18 macros

Protocol models
===============

Two Murphi models run with ``make model``, at the smallest size at which
requests collide.

- ``bank_ownership`` holds the two banks and the messages between ingress,
  drain, clear and skip (zone start, drain done, reset). A message that a state
  does not expect is an error. It checks that no bank is accumulated and
  drained at once, that no zone is lost or emitted twice, and that the banks
  do not deadlock.
- ``update_pipeline`` holds the update pipeline cycle by cycle with its
  forwarding registers, a nondeterministic value for a colliding read, and the
  drain's read and clear. It checks that each accepted hit is counted once in
  its half of the word.

Each counterexample becomes a testbench case.
