===========================
Rockrose-SRR specification
===========================

Rockrose-SRR is the depth back end of a short-range automotive flash lidar with
a 120 x 96 SPAD array. It histograms the TDC timestamps of each pixel, corrects
each histogram for pile-up, finds the two strongest returns of the pixel, and
relabels the weak first returns that a saturated neighbor leaves behind. One
64-bit point per pixel leaves on a valid/ready stream. Settings and status are
reached over AXI4-Lite.

It is built on IHP SG13G2 at 108 MHz as four instances of one hardened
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
partition (0 to 29) in bits [4:0]. Zone ``z`` covers tile row ``z / 15`` and tile
column ``z % 15``. ``tc_zone`` is not divided in the decode cycle. Instead the
second register stage computes the zone of the pixel,
``row[6:1] * 15 + col[4:1]``, and a flag for columns 30 and 31, which belong to
no tile. The decode cycle then compares that zone with the current one. The
slot within the tile is ``{row[0], col[0]}``, so slots 0 and 1 are the even row
and slots 2 and 3 the odd row.

A timestamp whose pixel lies outside the current zone's tile is dropped and
counted in ``sts_dropped``. This also holds while a zone is skipped, when the
timestamps of the zone's own tile are discarded without being counted.
Timestamps accepted after the clear but before the first zone start are
discarded and not counted, because no zone is current yet.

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
     - second register, aligned with the ``tc_*`` pin flops, computes the
       pixel's zone and the flag for columns 30 and 31
   * - 2
     - accept (valid and ready as captured), zone comparison, decode, drive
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
written on that very edge). Word forwarding handles this:

- every stage in flight carries its whole 32-bit word, its own half incremented
  and the other half as read or forwarded
- an update takes the whole word written at the last clock edge if that write
  has its word address, else the word written at the edge before if that one
  matches, else the word read from the macro
- cycles without a write count as edges, so an update never forwards from a
  write older than two cycles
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

A timestamp presented at the top's pins in the cycle of ``tc_zone_start`` or
later belongs to the new zone, and so does a shot. The sub-phase of a timestamp
is the ``tc_subphase`` presented in the same cycle. ``bank_ctrl`` decides each
zone start in the decode cycle, two cycles after the pins:

- A new zone goes to the bank that did not take the last accepted zone, if
  that bank is drained. The banks then swap in the same cycle, so ``ts_ready``
  stays high through normal zone changes. Updates already in flight finish in
  the old bank.
- Otherwise the zone is skipped (an overrun, see below).
- The first zone start after the clear opens bank 0.

A bank counts as drained from the cycle after its last lane result, because
the lanes read its shot counts until then. That is later than the cycle after
its last clear, which is the earliest point at which the bank ownership model
allows the bank to take a new zone. A zone start decoded in the cycle of the
last lane result finds the bank busy and skips the zone. With two lanes a
bank is drained about 1,042 cycles after its drain starts.

The shot counters of a bank restart when the bank takes a zone, counting a
shot of that very cycle. They count only into the accumulating bank, so a
skipped zone's shots are discarded, and they are cleared by reset. A bank's
counts stay frozen from its swap until its last lane result.

Overrun
-------

An overrun happens only when the point stream has been held up. The partition
then skips the new zone. It accepts and discards that zone's timestamps and
shots, counts the zone in ``sts_skipped``, and later emits the zone's four
pixels as results flagged as no data. Every frame therefore still has 11,520
points.

- The bank that holds the zone before the skip keeps it and counts the zones
  skipped after it, up to 1,023. Longer runs of skipped zones saturate at
  1,023 and the rest give no results.
- That bank goes to the drain only at the next zone start that finds the other
  bank drained, and not before.
- The drain sequencer copies the count when the bank's drain starts. The
  no-data results follow right after the results of the bank's own zone.
- The skipped zones are tagged with the zone before them plus one, modulo 720.
  This assumes that ``tc_zone`` steps by one. Zones out of order are handled at
  the top (see "Result collection").
- Each later zone start is checked in the same way.

Clear after reset
-----------------

After the core reset is released, ``bank_ctrl`` writes zero to all 512 words of
the four macros in parallel, during which ``ts_ready_out`` is low and
``sts_clearing`` is high. ``ts_ready`` at the top's pin rises 514 cycles after
the edge that releases the synchronized core reset (512 writes, the
partition's ready flop and the top's ready flop). Zone starts and
shots during the clear are ignored and give no results. Both banks then count
as drained, and accumulation starts at the first zone start after the clear.
The clear also repairs any word that a reset in the middle of a write left
corrupt.

Drain
-----

The drain reads one word per cycle from the draining bank, the west macro first
and then the east one. A word read on port B in cycle ``t`` is registered at
the macro pins at the end of ``t + 1`` and cleared on port A in cycle ``t + 1``,
so the read and the clear of a word never share an edge. Lane 0 receives the
word's low half in cycle ``t + 3`` and lane 1 the high half one cycle later, so
the two lanes' results leave in slot order without a buffer.

- With two lanes, lane 0 takes the low half (slot 0, then slot 2) and lane 1
  the high half (slot 1, then slot 3). 2,048 bins take 1,024 read cycles in two
  passes of 512.
- With one lane, each macro is read twice, slot 0 then slot 1 for the west
  macro and slot 2 then slot 3 for the east one, and words are cleared on the
  second pass. 2,048 bins take 2,048 read cycles in four passes.

The first drain read of a bank comes in a cycle in which no update of that
macro is in its cycle 3 or 4. The drain job starts no earlier than three cycles after
the zone start at the top's pins, and the last update of the closed zone is
written at the end of that cycle. When both banks wait for the drain, the one
with the older zone drains first. In this design only one bank can wait at a
time, because a bank waits only after a swap.

A pixel's 512 bins enter its lane in 512 consecutive cycles. Each drain pass
starts only when the partition holds a credit for each of its ``LANES`` pixels,
and reserves them at its start, so a pass never stops in the middle of a
pixel. The testbench's ``drain_cycles`` counts the cycles from the first drain
read of a bank to the last one, both included.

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
``W`` counts interleaved bins, so ``W = 4`` spans one TDC code.

Peaks
-----

Bin ``a`` is a candidate when ``P[a] > 0``, ``P[a] > P[b]`` for every ``b`` in
``[a-W, a-1]`` and ``P[a] >= P[b]`` for every ``b`` in ``[a+1, a+W]``, with ``b``
limited to 0 .. 511. Two candidates are therefore always more than ``W`` bins
apart, and a ripple within ``W`` bins of a peak cannot be a second peak. A
ripple farther away can. With ``W = 4`` a ripple two codes (8 bins) from the
first peak is a candidate and becomes the second peak (lane case
``ripple_two_codes_w4``). This is the specified behavior.

- The first peak is the candidate with the largest ``P``, the earliest bin on a
  tie.
- The second peak is the largest of the other candidates, the earliest on a
  tie, and ``peak2_valid`` is set when one exists.
- A peak's range is its bin address (9 bits) and its intensity is ``P[a]``
  (14 bits).
- With no candidate at all both peaks are zero and ``peak2_valid`` is 0.
- Without a second candidate the second peak is zero and ``peak2_valid`` is 0.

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
``bank_ctrl`` two cycles after a drain job starts and held until its last
result, so a configuration change cannot take effect within a pixel or between
the pixels of one zone. For a zone start at the top's pins in cycle ``z``, the
drain of the bank that it closes starts no earlier than cycle ``z + 3``, the
top commits the settings of that zone start at the end of cycle ``z + 4``
(three cycles after its channel flop), and the lanes take them at the end of
cycle ``z + 5``. Taking them in the drain's first cycle would use the settings
of the zone start before. When credits delay a drain, it takes the values
committed at the latest zone start before it.

Results
-------

``result_out`` sends one result per pixel, in zone order and in slot order 0 to
3 within a zone. With two lanes, slots 0 and 1 leave in consecutive cycles at
the end of the west macro's pass, and slots 2 and 3 about 512 cycles later at
the end of the east macro's pass. The no-data results of skipped zones follow.

The top grants four credits per partition after reset and returns one for
each result it has taken out of its buffer. A drain pass reserves ``LANES``
credits at its start (two, or one with one lane), and each no-data result
takes one credit as it is sent. The credit grant must therefore be at least
``LANES``. With one credit and two lanes the bank ownership model deadlocks.
The partition counts its credits in three bits, so the top must never return
more credits than it has received results.

The result's pixel is formed from the zone tag. Its tile row ``zone / 15`` is
computed as ``(zone * 2185) >> 15``, which is exact for zones below 960. A
skipped zone gives four no-data results with zero peaks and all other flags
clear. The port-level protocol is in *Rockrose-SRR interface*, section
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

``result_collect`` holds four results per partition, the number of credits,
and makes the column global (``30p + col`` for partition ``p``) as a result
enters. It reads them out four from each partition in turn, ``u_part0`` to
``u_part3``. Each partition sends exactly four results per zone in slot order,
so this order is the zone order. The top takes the zone from this order and
from the pixel, and does not use ``res_zone``.

Each result is written into the window at address
``(row mod 8) * 120 + column``. Macro A takes the first peak and the saturated,
no-data and second-peak flags (26 bits), and macro B takes the second peak
(23 bits).

The top follows the zone sequence at the first result of each zone:

- A frame opens only at zone 0, so after a reset in the middle of a frame the
  results up to the next zone 0 are taken (their credits return) and
  discarded.
- A zone that is not the next one in sequence abandons the open frame. Its
  remaining points are not emitted, ``EVENTS[4]`` is set, and the result is
  then looked at again, so a zone 0 opens a new frame at once. Any break of
  the sequence, an early zone 0 included, also drops the rest of an earlier
  frame whose points are still being output.
- This happens only when the timing controller breaks the zone order.

Relabel window and rule
-----------------------

The window holds eight rows of 120 pixels (960 of the 1,024 words) as four
pairs of rows, one pair per tile row. Each pair has a valid bit (written and
still needed) and a final bit (may be emitted). When tile row ``t`` is
complete, rows ``2t`` and ``2t + 1`` are present, so pair ``t - 1`` (rows
``2t - 2`` and ``2t - 1``) is final. Rows 92 to 95 become final when zone 719 is
complete. A pair is released once the pair after it has been emitted, and the
last two pairs of a frame together. The writer stalls before it overwrites a
pair that is still valid, so it runs at most one tile row ahead of the rows
being emitted.

For a pixel ``P`` that is not saturated, not no-data and has a second peak, the
top looks for a pixel ``S`` at a Chebyshev distance of 1 or 2 inside the array
that is saturated and not no-data, and for which both hold:

- ``|range1(P) - range1(S)| <= tolerance``
- ``intensity1(P) * 256 < fraction * intensity1(S)``

When such an ``S`` exists, ``P``'s first and second peaks are swapped and its
relabeled flag is set. Neighbors beyond the array edge do not exist. A
saturated pixel is not relabeled, so the order in which pixels are relabeled
does not matter. The tolerance and fraction are latched when point (0, 0) of
a frame is loaded, so one frame uses one pair of settings.

Writes from ``result_collect`` take the macro port first, and the engine's
reads wait for a free cycle. A point takes five cycles, or 33 when it needs the
neighbor scan (25 positions, one read each for those inside the array). A
frame with every point scanned takes about 392,000 cycles, 22% of the
1.8 million cycles of a frame at the shortest exposure.

Point stream
------------

``point_out`` holds a two-entry skid buffer, so ``pt_valid`` and ``pt_data``
come from flops and ``pt_ready`` goes only to flops. Points leave in raster
order, 11,520 per frame, including the no-data points of skipped zones.

From release 1.3, ECO 1 adds ``frame_flags``, for the receiver's exposure
control. On the handshake at which a point enters the
point stage, the event at which ``FRAMES`` counts, two 14-bit counters add
the point's saturated flag (bit 49) and its relabeled flag (bit 47). Point
(0, 0) loads its own flags in place of adding them, and nothing else but the
core reset clears the counters: the write side opens the next frame at zone 0
while rows 92 to 95 of a frame are still being emitted, so a clear at the
frame's opening would lose most of the frame. The last point of a frame
copies both counts, that point included, into ``FRAME_FLAGS`` and steps a
two-bit tag, at one core edge. An abandoned frame leaves ``FRAME_FLAGS`` as it
was, and its partial counts go when the next point (0, 0) enters. The
counters and ``FRAME_FLAGS`` are core-domain registers, read over AXI under
the core-reset rule as ``FRAMES`` is; the register and its outcomes are in
*Rockrose-SRR interface*, section "Frame flag counts". Each of the 58 new
flops sits behind one of eight ``clock_gate`` wrappers, at most eight flops to
a gate.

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
  cycles, the read returns 0, and ``STATUS`` returns 0x2 (in reset, with the
  clear bit forced to 0).

The core holds each event (a skip, an abandoned frame) for two core cycles,
because ``axi_clk`` samples only every other core edge, and ``axi_regs`` keeps
it as a sticky bit in ``EVENTS``. ``EVENTS`` is therefore an AXI-domain
register. A skip is seen as a change of bit 0 of the partition's skip count,
so skips after that count saturates raise no event. The register map and the
exact timing are in *Rockrose-SRR interface*, sections "Register map" and
"AXI4-Lite".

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
(``scan_in[3:0]``, ``scan_out[3:0]``). At the top each of the 16 partition
chains continues through 83 or 84 of the top's own core flops, and the other
four chains hold the rest of the top's flops, two for the AXI domain and two
for the core (run 004). Every chain holds one clock domain. Chains are
stitched by the flow, and ``scan_out`` is tied to 0 in the RTL.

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
the top. The target is 62% at both levels. Both outlines were first derived
from the first full-size synthesis (run 002). The top's south strip was
widened after its first global route (run 006), and the partition's outline
was derived again from the growth that its routed layout measured (run 009).
Run numbers refer to the run records.

Partition outline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - synthesized logic (run 002)
     - 15,039 cells, 2,587 flops (17.2%), 243,467 um2
   * - with scan flops
     - 281,209 um2
   * - growth from the tree, repair and ECO (run 007b)
     - 312,559 / 281,209 = 1.111
   * - projected after tree and repair
     - 281,209 x 1.111 = 312,423 um2
   * - macros
     - four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um),
       602,601 um2
   * - outline (run 009)
     - 760.32 x 1,459.08 um, 1.109 mm2
   * - core less macros
     - 758.40 x 1,451.52 - 602,601 = 498,231 um2
   * - center column
     - 760.32 - 2 x 0.96 - 2 x 219.77 = 318.86 um between the pin edges
   * - north and south of the macro stacks
     - (1,459.08 - 2 x 685.49 - 10) / 2 = 39.05 um each

The outline holds the projected cells at 62% beside the four macros,
312,423 / 0.62 + 602,601 = 1,106,509 um2. Rounded up to 1,580 sites and 384
rows inside margins of two sites and one row, it is 760.32 x 1,459.08 um. The
height follows from the top's aspect (see "Top outline"), and
``make outline`` prints the derivation. It was made with the top's north
margin of 20 um at that time (run 009). With the 30 um margin of run 010 the
same derivation gives 1,586 sites by 382 rows, an area within 0.2% of this
one, and the partition keeps its run-009 outline, which holds 62.2% as
built.

The first outline (run 002) projected the growth at 17.5% and was
754.08 x 1,508.22 um. The tree and repair added 11.1% instead, so that
layout held 59.4% (run 007b). The RTL and netlist are the same in both.

The four macros are turned a quarter, so each is 219.77 um wide and 685.49 um
tall, and two are stacked on the west edge and two on the east edge, 10 um
apart. Their pin edges (a long edge, with all signal pins on Metal2) face the
center column. The ingress and ``bank_ctrl`` sit at the north end of the
center column below the ``ts_*`` and ``tc_*`` pins, the lanes and
``result_out`` at the south end above the ``res_*``, ``cfg_*`` and ``sts_*``
pins, and each ``hist_bank`` along its macro's pin edge. The address pins sit in
the middle of the edge and the two 16-bit halves at either end, so each half's
incrementer is placed at its end.

As built, the partition holds 297,881 um2 of cells after placement (59.8%)
and 310,101 um2 after the tree, repair and ECO (62.2%, run 009). The flops
are 17% of the cells rather than the 10% first assumed, but the cell count is
well under the estimate, so the cells fit the outline.

Top outline
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - own logic (run 002)
     - 4,422 cells, 1,656 flops, 108,134 um2
   * - outline (run 006)
     - 3,584.64 x 1,629.18 um (2.200:1), 5.840 mm2
   * - partitions
     - 4 x 1.109 = 4.438 mm2, 30 um from the north edge and 10 um from the
       west and east edges
   * - relabel macros
     - two ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` (416.64 x 336.46 um),
       0.280 mm2
   * - plain channels
     - 20 um between ``u_part0`` and ``u_part1`` and between ``u_part2`` and
       ``u_part3``
   * - middle channel
     - 483.36 um between ``u_part1`` and ``u_part2``
   * - south strip
     - 140.10 um below the partitions
   * - free area
     - 3,582.72 x 1,621.62 - 4 x 1,109,375 - 280,365 = 1,091,945 um2

The height is the north margin, a partition and the south strip,
30 + 1,459.08 + 140.10 = 1,629.18 um. The width splits as
2 x 10 + 4 x 760.32 + 2 x 20 + 483.36 = 3,584.64 um. The outline is under the
7 mm2 limit.

Run 002 derived the outline with a 58 um strip, which gave 3,468.00 x 1,576.26
um (5.466 mm2) and a middle channel of 391.68 um, the least that holds the
turned relabel macros, a 10 um gap and a 40 um pin column. When the strip
grew to 110 um (run 006) the partitions kept their outline, and the top grew
to 3,584.64 x 1,629.18 um. When the partitions shrank (run 009),
``make outline`` gave a top of 3,501.12 x 1,591.38 um with the middle
channel at its least. The top kept its outline instead, so that the north
margin could grow from 10 to 30 um and the strip from 110.96 to 140.10 um.
The margin then holds five rows for the port buffers and hold buffers of the
timestamp inputs (run 010), and the strip no longer overflows (see "South
strip").

The relabel macros are turned a quarter (R90, 336.46 um wide and 416.64 um
tall) so that their pin edges face east, and are stacked at the north end of
the middle channel, level with the partitions' tops, 10 um from ``u_part1``.
That leaves the south half of the channel, next to the result and point pins,
to the logic, and gave the best slack of the four arrangements placed
(run 003). East of the macros the channel has 136.90 um for the read-data
flops and the input drivers, which the 1.0 ns read budget needs close to the
pins. ``tc_ingress`` and the ready join sit at the north end of the channel
under their pins, ``result_collect``, ``relabel`` and ``point_out`` in its
south half, and ``axi_regs`` in the south strip. The 20 um plain channels
meet the requirement of 40 um at most. Rows narrower than 20 um in the side
margins and plain channels are dropped, because no supply strap reaches
them. Each timestamp port stands straight above its partition pin, and its
port buffer and hold buffers stand in the north margin between the two.

Every 99.84 um (208 sites) a placement blockage three sites wide runs
through all the top's rows, 35 in all, so no run of abutted cells is longer
than 99.84 um. Abutted cells join their tie strips into one shape along a
row, and the kit's latch-up rules take time that grows with the square of
its length (run 012). The gap keeps the wells of the cells on either side
0.96 um apart, above the NWell spacing of 0.62 um, and costs 1.4% of the
rows.

Top utilization
---------------

The top misses the 62% target, which cannot be met without adding logic,
which the requirements forbid. Its own logic synthesized to 4,422 cells
(run 002), about a fifth of the estimate of 20,000, and holds
159,945 um2 of cells after the tree and repair (run 014e). That is 14.6% of
the free area of 1,091,945 um2. At 62% the free area would need 677,006 um2
of cells, about four times what the top has.

The free area is not set by the top's cells. The partitions stand side by
side along the north edge, the aspect is fixed at 2.2:1, the middle channel
must hold the relabel macros, and the strip must carry the wires that run
east-west (see "South strip"). Even the smallest outline, that of run 002,
projected 24.4%. The miss stays open with this derivation as its reason.

Three floorplans were tried, and each missed the target.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Attempt
     - Utilization
     - What limits it
   * - smallest outline, 3,468.00 x 1,576.26 um (runs 002 to 004)
     - 24.4% projected, 23.8% placed
     - its 58 um south strip overflowed global route by 3,311 tracks with
       the partitions' own shapes (run 006b)
   * - relabel-memory arrangements in that outline (run 003)
     - 23.8% to 24.5% placed
     - the free area is set by the partitions and the macros, not by where
       the macros stand
   * - routable south strip, 3,584.64 x 1,629.18 um (runs 009 to 012)
     - 14.4% to 14.7% routed (14.6% in run 014e)
     - a 140 um strip for the east-west nets and a 30 um north margin for
       the port buffers of the timestamp inputs

South strip
-----------

The strip carries the nets between the partitions' south edges and the middle
channel and the west end. East-west top signals in the strip use Metal3 and
Metal5 (TopMetal1 runs north-south and TopMetal2 carries power). Counting the
nets whose pins lie on both sides of a north-south line gave 156 to 339 nets
(run 006).

- With a 58 um strip and a partition abstract that closed every used layer,
  the first global route overflowed by 22,513 tracks (run 006a).
- With the partitions' signals held to Metal2 to Metal4 and an abstract with
  the partitions' own shapes, the top crosses the partitions east-west on
  Metal5 between their grid straps. The overflow fell to 3,311 (run 006b).
- A 110 um strip left 3 tracks over the adjusted capacity (run 006d), and 9
  once the AXI crossings had their hold buffers (run 007b).
- With a 150 um strip, via stacks of at most four cuts across from Metal1 to
  TopMetal1, a placement density of 0.50 and half of Metal2 held back, the
  global route had no overflow (run 009e).
- With a 140 um strip below a 30 um north margin, and 5% of Metal5 held back
  for the nets that cross the partitions, it has none with port buffers on
  every input (run 010e).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - top north
     - ``tsN_*`` above partition N, within the span of its timestamp pins,
       ``ts_ready`` and ``tc_*`` above the middle channel
   * - top south
     - ``pt_*``, ``clk``, ``rst_n`` below the middle channel, ``scan_*`` below
       ``u_part0`` and ``u_part1``
   * - top west
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
   * - partition north
     - ``ts_*``, ``ts_ready_in``, ``ts_ready_out``, ``tc_*``, above the center
       column
   * - partition south
     - ``clk``, ``rst_n``, ``res_*``, ``cfg_*``, ``sts_*``, ``scan_*``, below the
       center column

Pins on the north and south edges are on Metal4, and the top's west pins on
Metal3 and Metal5. No top pin lies under a macro.

Layers and power
----------------

Partition signals use Metal2 to Metal4, and Metal1 only to reach the cells'
pins. Metal5 carries the partition's grid straps alone, so the top can cross
the partitions east-west on Metal5 between them (runs 005b and 006b). The
first partition route, with signals up to Metal5, put 54 mm of signal wire on
Metal5 (run 005a).

The partition grid has Metal1 rails, Metal5 straps (2.2 um wide, 37.8 um
pitch) and TopMetal1 straps (5 um wide) with the supply pins on TopMetal1.
Once a macro is turned, its Metal4 supply bars run east-west, parallel to
Metal5, so no Metal5 via can land on them, and most VDD bars end 47 um from
the pin edge. The rails and the Metal5 straps both join TopMetal1, whose
straps run on over the macros, and the macro grid adds only the vias from
Metal4 to TopMetal1. The TopMetal1 pitch is stretched until a VDD strap runs
down the middle of the VDD band in both macro columns (51.38 um in the built
outline, run 005). The grid step stops when a macro's band holds no whole
VDD strap (run 001).

The top routes signals on Metal2 to TopMetal1 and carries its power on
TopMetal2 straps 10 um wide and 10 um apart, which cross the partitions'
TopMetal1 pins. TopMetal1 straps join the top's rails to TopMetal2 outside the
partitions. The relabel macros get the same macro grid as the partition's
macros. Where two TopMetal2 lines run side by side for more than 50 um and
one of them is wider than 5 um, they are kept 5 um apart, in straps and rings
too.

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
     - 9.259 - 0.28 - 0.3 = 8.68 ns, across up to about 3.2 mm (status of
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
bins and free the bank.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step, cycles after the zone start at the top's pins
     - ``LANES = 2``
     - ``LANES = 1``
   * - last update of the closed zone written, drain job starts
     - 3
     - 3
   * - lane settings taken
     - 5
     - 5
   * - drain reads
     - 1,024
     - 2,048
   * - bank drained (after its last lane result)
     - about 1,045
     - about 2,069
   * - margin to the next zone start
     - about 1,455
     - about 431

The targets that the workload run measures are ``drain_cycles x lanes`` at most
2,048, an update latency of at most five cycles, no ``ts_ready`` stall after the
start-up clear, and no skipped zone with the point stream always ready.

The top receives 16 results per zone, one per 156 cycles on average, and emits
the same number of points. A point takes at most 33 cycles of the relabel
engine (see "Relabel window and rule"), well within 156. Final rows come in
pairs, 240 points per tile row of 15 zones (37,500 cycles at the shortest
exposure), and the writer runs one tile row ahead of the pair being emitted.

How long a hold on ``pt_ready`` is absorbed is given in *Rockrose-SRR
interface*, section "Point stream". A longer hold leads to skipped zones,
which leave as no-data points, and not to wrong points.

Sizing parameter
================

``LANES`` in ``srr_pkg`` sets the correction lanes per partition, 1 or 2. The
top instantiates the partition without parameter overrides, and
``LANES`` stays 2. The first full-size synthesis gave 15,039 cells per partition
(run 002), already well under the estimate of 24,000, and one lane would give
about 9,500. Two lanes keep the drain at 1,024 cycles and a margin of about
1,455 cycles to the shortest zone, where one lane leaves about 431.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Level
     - Estimate (cells)
     - Synthesized (run 002)
     - Frozen RTL (run 011)
     - Limit (cells)
   * - partition, ``LANES = 2``
     - about 24,000
     - 15,039
     - 14,967
     - 30,000
   * - top, its own
     - about 20,000
     - 4,422
     - 4,422
     - 9,000
   * - all
     - about 116,000 and 18 macros
     - 64,578 and 18 macros
     - 64,290 and 18 macros
     -

The block's planned size is therefore its built size, about 64,000 cells at
``LANES = 2``, and not the estimate of 116,000. At RTL freeze each level's
cell limit became twice its own synthesized size at ``LANES = 2``, the
largest lane count that the requirements accept, and each outline became a
die-area goal (1,120,000 um2 for the partition and 5,900,000 um2 for the
top). The column of the frozen RTL is the synthesis that the sign-off runs
of run 011 counted. No logic was added or removed to approach the estimate.

RTL freeze
==========

The RTL is frozen at commit 0858151, in which ``bank_ctrl`` takes the lane
settings two cycles after a drain starts. Every layout from run 007 on and
every sign-off run from run 008 on is built from it. A later change under
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and the run record that follows it names the reason.

Protocol models
===============

Two Murphi models run with ``make model``, at both lane counts and at the
smallest size at which requests collide. Each rule that they rest on is
stated above, and a seeded fault for each shows that the other reading fails.

- ``bank_ownership`` is a message model of one partition: the clear after
  reset, accumulation, updates in flight, the drain pixel by pixel under
  result credits, and skipped zones. A message that a state does not expect
  is an error. It checks that a bank is never accumulated and drained at once
  or drained before its updates are written, that stale or skipped data never
  reaches a result, that results leave in zone and slot order with the no-data
  flag exactly on skipped zones, that credits are conserved, and that every
  waiting bank drains and every result is delivered.
- ``update_pipeline`` is a cycle model of one ``hist_bank``: the decode, the
  read, forwarding and the masked write, the clear after reset, and the
  drain's read and clear. A colliding read returns an arbitrary value. It
  checks every update write against the macro word plus one, every drained
  word against the timestamps of its zone, and that no colliding read data is
  used.

The rules, and where they stand: forwarding (section "Update pipeline"), the
first drain read, the older waiting bank and the credits per pass ("Drain"),
the drained bank, the bank for a new zone and the shot counters ("Banks and
ping-pong"), zone starts during the clear ("Clear after reset"), and the
no-data results of skipped zones ("Overrun").

What the models leave out:

- The ownership model has no timing and one partition. A zone holds two
  pixels of one word, six zone starts per reset bound the skip counts, and
  the counter width for a long hold is not checked. The top's collection, the
  tile check, the settings and the point stream are not modeled.
- Each model allows one reset per run, in any state.
- The pipeline model drops the pin flops and the channel flop, which are equal
  delays on both paths, and never has zone starts in consecutive cycles. Four
  timestamps per zone on this macro reach saturation on one half only.

The bench repeats the counterexamples of forwarding one write deep, forwarding
by half, the older write winning (run ``hazards``), skipped-zone data and
no-data order (``hold``) and stale shot counts (``coates``). The ``resets``
run presents a zone start in the middle of the clear after reset: the
configuration staged before it is committed, and the partitions ignore it, so
the first zone after the clear opens bank 0 and earlier timestamps are
discarded. The ``reset_edges`` run presents a zone start at each of the last
edges of the clear after reset and at the first edge with ``ts_ready`` high.
No directed bench case yet sweeps a zone start across the last clear of a
drain, and no elaboration check holds the credit grant to at least ``LANES``.
