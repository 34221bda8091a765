========================
Rockrose-SRR interface
========================

This document gives what is seen at the ports of ``srr_top`` and
``srr_partition``: the ports, the handshakes with their timing, the register
map, the point format, and the outcome wherever two requests meet on one
address or resource. The arithmetic behind the results is in *Rockrose-SRR
specification*, section "Correction arithmetic", and the relabel rule in its
section "Relabel window and rule".

Conventions
===========

- All synchronous ports are sampled and launched on the rising edge of its
  clock. A transfer happens at a rising edge at which valid and ready are both
  high.
- Cycle ``t`` of ``clk`` is the cycle that ends at the rising edge where the
  values of cycle ``t`` are sampled. Cycle numbers in this document count core
  cycles at the top's pins unless they are marked as ``axi_clk`` cycles.
- Each ``axi_clk`` edge coincides with a ``clk`` edge, so one ``axi_clk`` cycle is
  two core cycles.
- A count "saturates" at the largest value of its width and stays there.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 9 11 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - south
     - core clock (``core_clk``), ``scan_clk`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - async
     - south
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - west
     - AXI clock, ``clk`` divided by two, ``scan_clk`` in ``shift``
   * - ``axi_rst_n``
     - in
     - 1
     -
     - async
     - west
     - AXI reset, active low
   * - ``tsN_pixel`` (N = 0 to 3)
     - in
     - 12
     - core_clk
     - rising
     - north
     - pixel of bus N: row in [11:5] (0 to 95), column within partition N in
       [4:0] (0 to 29). Rows 96 to 127 and columns 30 and 31 lie in no tile,
       so such a timestamp is dropped and counted in ``DROPPED_p``
   * - ``tsN_code``
     - in
     - 7
     - core_clk
     - rising
     - north
     - TDC code
   * - ``tsN_valid``
     - in
     - 1
     - core_clk
     - rising
     - north
     - bus N presents a timestamp
   * - ``ts_ready``
     - out
     - 1
     - core_clk
     - rising
     - north
     - all four timestamp buses may transfer, from a flop
   * - ``tc_zone_start``
     - in
     - 1
     - core_clk
     - rising
     - north
     - one-cycle pulse, first cycle of a zone
   * - ``tc_zone``
     - in
     - 10
     - core_clk
     - rising
     - north
     - index of the new zone (0 to 719), read with ``tc_zone_start``
   * - ``tc_subphase``
     - in
     - 2
     - core_clk
     - rising
     - north
     - laser-trigger sub-phase of the timestamps and shots of the same cycle
   * - ``tc_shot``
     - in
     - 1
     - core_clk
     - rising
     - north
     - one laser shot of sub-phase ``tc_subphase``
   * - ``pt_valid``
     - out
     - 1
     - core_clk
     - rising
     - south
     - a point is presented, from a flop
   * - ``pt_data``
     - out
     - 64
     - core_clk
     - rising
     - south
     - the point (see "Point format"), from flops
   * - ``pt_ready``
     - in
     - 1
     - core_clk
     - rising
     - south
     - the receiver takes the point
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - rising
     - west
     - write byte address
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi_clk
     - rising
     - west
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - rising
     - west
     - write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - rising
     - west
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - rising
     - west
     - byte lanes of the write data
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi_clk
     - rising
     - west
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - rising
     - west
     - write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - rising
     - west
     - write response, ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi_clk
     - rising
     - west
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     - rising
     - west
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - rising
     - west
     - read byte address
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     - rising
     - west
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - rising
     - west
     - read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - rising
     - west
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - rising
     - west
     - read response, ``2'b00`` OKAY or ``2'b10`` SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - rising
     - west
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - rising
     - west
     - read data ready
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - rising
     - south
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - static
     - south
     - high through shift and capture, low in ``func``
   * - ``scan_in``
     - in
     - 20
     - scan_clk
     - rising
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan_clk
     - rising
     - south
     - scan chain outputs, tied to 0 in the RTL and driven by the stitched
       chains

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``. All synchronous outputs come
from flops, and no path leads from an AXI input to an AXI output within one
cycle.

Partition ports
===============

All partition ports are on ``core_clk`` (``scan_clk`` in ``shift``), sampled and
launched on the rising edge, and all outputs come from flops.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 56

   * - Name
     - Dir
     - Width
     - Side
     - Meaning
   * - ``ts_pixel``
     - in
     - 12
     - north
     - pixel, as ``tsN_pixel``, straight from the top's pins
   * - ``ts_code``
     - in
     - 7
     - north
     - TDC code
   * - ``ts_valid``
     - in
     - 1
     - north
     - a timestamp is presented
   * - ``ts_ready_in``
     - in
     - 1
     - north
     - the global ready, the value on the top's ``ts_ready`` pin
   * - ``ts_ready_out``
     - out
     - 1
     - north
     - this partition's ready, low in reset and during the clear
   * - ``tc_zone_start``
     - in
     - 1
     - north
     - zone start, already registered once in the top's channel
   * - ``tc_zone``
     - in
     - 10
     - north
     - zone index, registered once in the top
   * - ``tc_subphase``
     - in
     - 2
     - north
     - sub-phase, registered once in the top
   * - ``tc_shot``
     - in
     - 1
     - north
     - shot, registered once in the top
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - the top's synchronized core reset, asynchronous reset of all flops
   * - ``res_valid``
     - out
     - 1
     - south
     - one-cycle pulse, one result, only while the partition holds a credit
   * - ``res_pixel``
     - out
     - 12
     - south
     - pixel of the result, in the format of ``ts_pixel``
   * - ``res_zone``
     - out
     - 10
     - south
     - zone of the result, not used by the top
   * - ``res_flags``
     - out
     - 3
     - south
     - [0] saturated, [1] no data (skipped zone), [2] second peak valid
   * - ``res_peak1``
     - out
     - 23
     - south
     - first peak, ``{range[8:0], intensity[13:0]}``
   * - ``res_peak2``
     - out
     - 23
     - south
     - second peak, ``{range[8:0], intensity[13:0]}``
   * - ``res_credit``
     - in
     - 1
     - south
     - one-cycle pulse, one credit returned by the top
   * - ``cfg_filter_width``
     - in
     - 3
     - south
     - ``W - 1``, W from 1 to 8
   * - ``cfg_sat_level``
     - in
     - 14
     - south
     - a first-peak intensity at or above this marks the pixel saturated
   * - ``cfg_min_open``
     - in
     - 16
     - south
     - minimum of open shots for a nonzero corrected value
   * - ``sts_dropped``
     - out
     - 16
     - south
     - timestamps dropped by the zone check, saturating, cleared by reset only
   * - ``sts_skipped``
     - out
     - 16
     - south
     - zones skipped by overrun, saturating, cleared by reset only
   * - ``sts_clearing``
     - out
     - 1
     - south
     - high in reset and while the histograms are cleared after reset
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chain outputs, tied to 0 in the RTL

The ``cfg_*`` inputs are the top's ``cfg_active``. They change only at the end
of cycle ``z + 4`` after a zone start presented at the top's pins in cycle ``z``.
The partition takes them two cycles after each drain starts, which is the end
of cycle ``z + 5`` at the earliest.

Timestamps
==========

A timestamp of bus N transfers at a rising edge of ``clk`` at which ``tsN_valid``
and ``ts_ready`` are both high. ``ts_ready`` comes from a flop and depends on no
input of the same cycle. A timestamp presented while ``ts_ready`` is low is not
taken, and the design does not require the readout to hold it. The four buses
share ``ts_ready`` and each can transfer one timestamp per cycle.

``ts_ready`` is low while the core is in reset and while the histograms are
cleared after it, and high at all other times. Zone changes and overruns do not
lower it. It rises at the 516th ``clk`` edge after ``rst_n`` rises (two
synchronizer edges, 512 clear writes, the partition's ready flop and the top's
ready flop). The workload run
counts each low cycle after that first rise as a stall, and the target is
zero.

A timestamp transferred in cycle ``t`` is written into its macro at the end of
cycle ``t + 4``, five cycles including the transfer cycle. The testbench reads
this through the SRAM model's trace as ``update_latency_cycles``, and the bound
is five.

The timing controller
=====================

``tc_*`` carry no handshake and are sampled in each cycle.

- ``tc_zone_start`` is high for one cycle at the start of each zone, with the
  zone's index on ``tc_zone``. Zones must come in order, 0 to 719 and then 0
  again, and a frame begins at zone 0. A zone index out of order makes the top
  abandon the frame in progress (see "Frames").
- ``tc_shot`` is high for one cycle per laser shot. The shot counts for
  sub-phase ``tc_subphase`` of the same cycle and for the zone in force in that
  cycle.
- ``tc_subphase`` gives the sub-phase of the timestamps and shots presented in
  the same cycle. The controller must align it with the timestamps as they
  arrive at the pins.
- In reset and during the clear the partitions ignore ``tc_zone_start`` and
  ``tc_shot``. Their clear ends up to four cycles before ``ts_ready`` rises, so a
  zone start in those last cycles may be taken. A zone start presented while
  ``ts_ready`` is high is always taken.
- The configuration commit is not held by the clear. A zone start after the
  core reset is released stages the AXI registers and commits them under the
  rule of section "Configuration around an AXI reset", even while the
  partitions ignore it.

Zone start
----------

In the table the zone start is presented at the pins in cycle ``z``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - timestamp transferred in cycle ``z - 1``
     - counted in the old zone, in the old bank
   * - timestamp transferred in cycle ``z``, with ``tc_zone_start``
     - counted in the new zone
   * - ``tc_shot`` in cycle ``z``
     - counted in the new zone
   * - ``tc_subphase`` changes in cycle ``c``
     - timestamps and shots of cycle ``c`` take the new sub-phase, those of
       cycle ``c - 1`` the old one
   * - the other bank is drained
     - the banks swap in the cycle of the zone start and ``ts_ready`` stays high
   * - the other bank is not drained yet (overrun)
     - the zone is skipped, see below
   * - in reset or during the clear
     - the zone start and shots are ignored
   * - first zone start taken after a reset
     - starts accumulation. Timestamps transferred before it are discarded and
       not counted
   * - two zone starts close together
     - each is checked on its own, so the second skips if the first one's old
       bank is not drained yet
   * - zone start decoded in the cycle of the other bank's last lane result
     - the bank is not yet drained and the zone is skipped
   * - pixel outside the zone's tile
     - dropped, ``DROPPED_p`` counts it

A skipped zone (overrun) behaves as follows:

- timestamps of the zone's own tile are transferred and discarded, and are
  not counted in ``DROPPED_p``, while timestamps of other tiles are counted
  there as in any zone
- its shots are discarded
- ``SKIPPED_p`` counts the zone and ``EVENTS[p]`` is set. Once ``SKIPPED_p`` has
  saturated, further skips raise no event.
- the zone's four pixels leave later as no-data results and points, right
  after the results of the zone before it, tagged with that zone plus one
  (modulo 720). At most 1,023 zones in a row are emitted this way.

An overrun happens only when the point stream has been held up. The next zone
start is checked in the same way, and the bank that holds the zone before the
skips goes to its drain only at the next zone start that finds the other bank
drained.

Histogram updates
=================

Each timestamp that passes the zone check adds one to its bin (saturating at
65,535) and leaves the other half of the word unchanged, at any spacing. The
table shows how each spacing is handled when two timestamps of one partition
hit the same word, transferred in cycles ``t`` and ``t + g``. The first one's
write lands at the end of cycle ``t + 4`` (see *Rockrose-SRR specification*,
section "Update pipeline").

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - g
     - Second read
     - Same bin of one pixel
     - Other half (slots 0 and 1, or 2 and 3)
   * - 0
     - cannot happen, a partition takes one timestamp per cycle. Hits of two
       partitions in one cycle use different macros.
     -
     -
   * - 1
     - sampled at the end of cycle ``t + 3``, before the first write. The
       stale word is replaced by the first update's forwarded word.
     - +2
     - +1 in each half
   * - 2
     - sampled at the end of cycle ``t + 4``, on the edge of the first write.
       The macro returns undefined data (random in the model), which the
       forwarded word replaces.
     - +2
     - +1 in each half
   * - 3
     - sampled at the end of cycle ``t + 5``, after the first write, and used
       as read
     - +2
     - +1 in each half
   * - 4 or more
     - as for 3
     - +2
     - +1 in each half

When three hits of one word come in three consecutive cycles, the third takes
the word of the second, which already carries the first, and the word ends
three higher in total. Hits on different words of one macro, or on different
macros, do not interact.

The drain and the clear do not collide with an update. A drain reads one bank
while the other accumulates, and it starts only after the last update of its
zone has been written. Within a drain, the clear of one cycle addresses the
word read one cycle earlier, which differs from the word being read.

Results and credits
===================

These are the partition's ``res_*`` ports and the top's ``res_credit``.

- ``res_valid`` is high for one cycle per result, at most one per cycle, and
  the other ``res_*`` outputs are valid in that cycle.
- The partition holds four credits after reset. A drain pass takes ``LANES``
  credits (two, or one with one lane) when it starts and cannot start with
  fewer. Each no-data result takes one credit as it is sent.
- The top pulses ``res_credit`` once for each result that it has taken out of
  its buffer, and never for more results than it has received. The
  partition's count is three bits wide, so a surplus credit corrupts it. A
  result and a credit in the same cycle are independent.
- Results come in zone order, and within a zone in slot order 0, 1, 2, 3, four
  per zone, skipped zones included. With two lanes, slots 0 and 1 come in
  consecutive cycles and slots 2 and 3 about 512 cycles later.
- ``res_pixel`` is the pixel in partition coordinates. For zone ``z`` and slot
  ``{r, c}`` it is row ``2 (z / 15) + r`` and column ``2 (z % 15) + c``.
- A no-data result has ``res_flags = 3'b010`` and zero peaks.

Partition and top share the synchronized core reset, so both ends of the
credit count restart together.

The top buffers four results per partition and reads them out four from each
partition in turn, ``u_part0`` to ``u_part3``. It takes a result's zone from
this order and does not read ``res_zone``.

Point stream
============

A point transfers at a rising edge at which ``pt_valid`` and ``pt_ready`` are
both high. Once ``pt_valid`` is high it stays high, with ``pt_data`` unchanged,
until the point transfers, except when the core reset asserts, which lowers
``pt_valid`` at once and loses the point. ``pt_valid`` does not depend on
``pt_ready`` in the same cycle. With ``pt_ready`` held high, the relabel engine
delivers a point every 5 cycles, or every 33 when it scans the neighbors.
``pt_ready`` may be low for any number of cycles. With two lanes, a hold is
absorbed wherever it begins if it lasts at most 18 zones less about 10,000
cycles (14 zones of 2,500 cycles), with every point of the pair being
emitted scanned. A hold that begins just after the last point of a pair
transfers can last up to 33 zones less about 4,500 cycles (31 zones of 2,500
cycles), with no point of that pair or the next scanned. A longer hold leads
to skipped zones, whose pixels still leave as no-data points. Until a pair
has been emitted the pair before it stays valid, so the writer fills the
next two tile rows, up to 15 zones after the pair is final, and stalls
there; the result buffer then takes one zone and the two banks one each
before a zone start finds no bank drained. The hold also pays for the
completion of the tile row that makes the pair final (about 1,050 cycles),
the pair's emission (up to 240 points of 33 cycles) and, once it ends, one
bank's drain (about 1,050 cycles). A hold that begins after the pair's last
point releases the pair before it, so the writer fills one more tile row
(15 zones), less the next pair's emission.

Point format
------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 63:57
     - row
     - 0 to 95
   * - 56:50
     - column
     - 0 to 119, ``30p + col`` for partition ``p``
   * - 49
     - saturated
     - the pixel is saturated
   * - 48
     - no_data
     - the pixel's zone was skipped
   * - 47
     - relabeled
     - first and second peaks were swapped by the relabel rule
   * - 46
     - peak2_valid
     - a second peak exists
   * - 45:37
     - range1
     - bin of the first peak
   * - 36:23
     - intensity1
     - intensity of the first peak
   * - 22:14
     - range2
     - bin of the second peak
   * - 13:0
     - intensity2
     - intensity of the second peak

A no-data point has only its row, column and bit 48 set. A relabeled point
carries the swapped peaks in fields range1 to intensity2, and bit 47 set.

Frames
------

Points leave in raster order (row by row, columns 0 to 119), 11,520 per frame,
and frames follow each other without a marker. The first point of a frame is
row 0, column 0.

- A frame opens only at the results of zone 0. After a reset, points start
  with the first frame whose zone 0 follows the end of the clear, and the zones
  before it are discarded without an event.
- If a zone is not the next one in sequence, the frame in progress is
  abandoned. Its remaining points are not emitted, ``EVENTS[4]`` is set, and a
  zone 0 then opens a new frame at once. Any break of the sequence, an early
  zone 0 included, also drops the rest of an earlier frame whose points are
  still being output. With zones in order this does not happen.
- A zone other than 0 that follows zone 719 or an abandoned frame opens no
  frame. It and the zones up to the next zone 0 are discarded without an
  event, and a complete frame still leaving is not affected.
- The relabel tolerance and fraction are latched when point (0, 0) is loaded.
- ``FRAMES`` counts a frame when its last point (row 95, column 119) enters the
  point stage, up to two points ahead of its transfer at the pins.

AXI4-Lite
=========

The slave writes one register and has one read outstanding at a time, and
writes and reads are independent. Bits [1:0] of both addresses are ignored.
All AXI cycle numbers in this section are ``axi_clk`` cycles.

Writes
------

- ``s_axi_awready`` is high while the slave holds no write address, and
  ``s_axi_wready`` while it holds no write data.
- The address and the data may arrive in either order or together. At the
  first rising edge at which the slave holds both and no response is
  waiting, the register is written and ``s_axi_bvalid`` rises with the
  response. The address and data are then released, and the readies rise at
  that edge.
- ``s_axi_bvalid`` stays high until ``s_axi_bready``.

With address and data together at edge ``H``, the register holds the new value
from edge ``H + 1`` on, and ``s_axi_bvalid`` is high from the same edge. While
a response waits, the slave can take one more address and one more data. That
write is done at the edge after the response handshake.

Reads
-----

- ``s_axi_arready`` is high while no read is in progress. A read is in
  progress from its address handshake to its data handshake.
- At the address handshake edge ``H`` the slave captures the register's value
  into a holding register, for configuration, status and unmapped addresses
  alike.
- ``s_axi_rvalid`` rises at edge ``H + 3`` and stays high until
  ``s_axi_rready``. ``s_axi_arready`` rises again at the edge of the data
  handshake.

Core-status addresses (``DROPPED_p``, ``SKIPPED_p``, ``STATUS``, ``FRAMES``,
``FRAME_FLAGS``) follow the core-reset rule below. ``EVENTS`` is an AXI-domain register and does
not.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - address before data, data before address, or both together
     - the same write, response after both
   * - a second write address or data while a response waits
     - taken, and written at the edge after the response handshake. A third
       waits with its ready low.
   * - read and write of one register, the read's address handshake on the
       edge that writes the register
     - the read returns the old value. A read handshake after that edge
       returns the new value.
   * - read and write of different registers, any timing
     - independent
   * - write of 1 to an ``EVENTS`` bit on the edge at which an event of that
       bit arrives
     - the bit stays set
   * - write to a read-only register
     - ``OKAY``, ignored
   * - read of ``FRAME_FLAGS`` whose address handshake is on the core edge
       at which the last point of a frame enters the point stage
     - the read returns the old value, all 32 bits of it. A read handshake at
       a later edge returns the new value.
   * - access to an unmapped address
     - ``SLVERR``, read data 0, a write has no effect
   * - ``s_axi_wstrb`` with some lanes low
     - only the enabled byte lanes of a read-write register are written.
       ``EVENTS`` is cleared only when lane 0 is enabled.

Register map
------------

Addresses are byte addresses in a 4 KB space, and bits [1:0] of the address are
ignored. Reserved bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5352_5201
     - identification
   * - 0x004
     - FILTER
     - RW
     - 3
     - [2:0] ``W - 1``, filter width W from 1 to 8
   * - 0x008
     - SAT_LEVEL
     - RW
     - 16383
     - [13:0] saturation level of the first-peak intensity
   * - 0x00C
     - MIN_OPEN
     - RW
     - 8
     - [15:0] minimum of open shots
   * - 0x010
     - RELABEL
     - RW
     - 0x0020_0004
     - [8:0] range tolerance in bins, [23:16] intensity fraction in 256ths
   * - 0x020 + 4p
     - DROPPED_p
     - RO
     - 0
     - [15:0] ``sts_dropped`` of partition p (p = 0 to 3)
   * - 0x030 + 4p
     - SKIPPED_p
     - RO
     - 0
     - [15:0] ``sts_skipped`` of partition p
   * - 0x040
     - STATUS
     - RO
     - 0
     - [0] histogram clear in progress in any partition, [1] core in reset
       (``core_reset_seen``). Reads 0x2 while the core reset is seen.
   * - 0x044
     - EVENTS
     - RW1C
     - 0
     - sticky: [3:0] partition p skipped a zone, [4] a frame was abandoned.
       A write clears the bits written as 1 when ``WSTRB[0]`` is set.
   * - 0x048
     - FRAMES
     - RO
     - 0
     - [15:0] frames whose last point has entered the point stage,
       saturating
   * - 0x04C
     - FRAME_FLAGS
     - RO
     - 0
     - [13:0] saturated points of the last whole frame, [29:16] relabeled
       points of that frame, [31:30] frames copied since the core reset,
       modulo 4 (from release 1.3)

FILTER, SAT_LEVEL, MIN_OPEN, RELABEL and EVENTS are AXI-domain registers,
reset by ``axi_rst_n``. The core holds each event for two core cycles, and
EVENTS keeps it, so a core reset does not clear EVENTS. DROPPED, SKIPPED,
FRAMES, FRAME_FLAGS and ``STATUS[0]`` live in the core, are reset by ``rst_n``,
and are read under the core-reset rule. ``STATUS[1]`` is an AXI-domain bit.
Addresses from 0x050 on are unmapped, as are 0x014 to 0x01C.

Frame flag counts
-----------------

``FRAME_FLAGS`` exists from release 1.3, where ECO 1 adds it; in release 1.2
0x04C is unmapped and answers ``SLVERR``.

- Two 14-bit core counters count the points that enter the point stage with
  bit 49 (saturated) and with bit 47 (relabeled) of the point set. A point
  enters the point stage on the handshake between the relabel engine and the
  point stream's skid buffer, the event at which ``FRAMES`` counts, so a point
  is counted once however long ``pt_ready`` holds it.
- When point (0, 0) enters, each counter loads that point's own flag in place
  of adding it. Nothing else clears a counter but the core reset. The counts
  of an abandoned frame are therefore dropped when point (0, 0) of the next
  frame enters. A frame has 11,520 points, so a count never wraps.
- When the last point of a frame (row 95, column 119) enters, which is the
  event that counts the frame in ``FRAMES``, both counts with that point
  included are copied into ``FRAME_FLAGS`` [13:0] and [29:16], and the tag
  [31:30] steps by one, modulo 4, all 32 bits at one core edge. A read
  therefore returns one whole frame's value and its tag, never a mix.
- An abandoned frame leaves ``FRAME_FLAGS`` unchanged, and its tag too.
- Software pairs successive reads by the tag alone: a tag that has not
  changed means no new frame. ``FRAMES`` saturates at 65,535 frames (about
  18 minutes at 60 frames/s), and its low bits then stop, so it cannot pair
  reads after that.
- The counts and the tag start at 0 after the core reset. A read in the
  first AXI cycle after ``rst_n`` alone or both resets end returns 0 once the
  core-reset rule lets it through. ``axi_rst_n`` alone keeps ``FRAME_FLAGS``
  and its counters, and the first read after it returns the kept value.
- A core reset in the middle of a frame clears the counters and
  ``FRAME_FLAGS``; points resume at a frame that starts at zone 0, and the
  first whole frame after it gives tag 1. A core reset during a read of
  ``FRAME_FLAGS`` makes that read return 0, by the core-reset rule.
- A write to 0x04C answers ``OKAY`` and changes nothing.

When settings take effect
-------------------------

For a zone start at the pins in core cycle ``z``:

- ``cfg_stage`` takes the AXI register values held during cycle ``z + 1``
- ``cfg_active`` takes ``cfg_stage`` at the end of cycle ``z + 4``, unless an AXI
  reset blocks it (see "Resets")
- the lanes latch ``cfg_active`` two cycles after the next drain starts, at the
  end of cycle ``z + 5`` at the earliest, so the zone that this zone start
  closes is corrected with these values
- the relabel engine latches ``cfg_active`` when point (0, 0) of the next frame
  is loaded

A write therefore cannot take effect inside a pixel, inside a zone's drain, or
inside a frame's relabeling.

Resets
======

Both resets are asserted asynchronously and released through two flops in
their own domain. Both clocks must run during a reset. A reset may start in any
cycle, also in the middle of a transfer.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
     - both
   * - timestamps
     - ``ts_ready`` low at once, in-flight updates lost, histograms cleared
       after release
     - not affected
     - as ``rst_n``
   * - banks, lanes, results, window
     - cleared, results in flight lost, credits back to four
     - not affected
     - as ``rst_n``
   * - point stream
     - ``pt_valid`` low at once, the presented point lost, points resume at a
       frame that starts at zone 0
     - not affected
     - as ``rst_n``
   * - AXI port
     - keeps working
     - readies and response valids low at once, transfers in flight lost
     - as ``axi_rst_n``
   * - configuration registers
     - keep their values
     - return to their reset values
     - reset values
   * - settings in the core (``cfg_stage``, ``cfg_active``)
     - reset values, then the AXI registers at the next zone start
     - kept, then the reset values at the first unblocked zone start
     - reset values
   * - core status (DROPPED, SKIPPED, FRAMES, FRAME_FLAGS and its
       counters)
     - cleared
     - kept
     - cleared
   * - EVENTS
     - kept
     - cleared
     - cleared
   * - status reads
     - core fields read 0 and ``STATUS`` reads 0x2 under the rule below
     - none possible
     - none possible

What a port does in reset
-------------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - In core reset and clear
     - In AXI reset
   * - ``ts_ready``
     - low (also during the clear)
     - as without reset
   * - ``tc_*``
     - ignored by the partitions; in core reset also by the configuration
       commit, which takes zone starts during the clear
     - as without reset
   * - ``pt_valid``
     - low
     - as without reset
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - as without reset
     - low
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - as without reset
     - low
   * - partition ``ts_ready_out``, ``res_valid``
     - low
     - not affected

After release:

- ``rst_n``: the synchronized reset releases at the second ``clk`` edge after
  ``rst_n`` rises, the clear follows, and ``ts_ready`` rises at the 516th edge
  after ``rst_n`` rises. The first zone start taken after that starts
  accumulation, and a zone start presented while ``ts_ready`` is high is always
  taken.
- ``axi_rst_n``: the synchronized reset releases at the second ``axi_clk`` edge
  after ``axi_rst_n`` rises, and ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are high from the third edge on. A request presented in the
  first cycle after the release waits for its ready.

The two resets may be released in either order.

Configuration around an AXI reset
---------------------------------

The AXI reset clears the configuration registers asynchronously while the core
may be sampling them, so the commit is blocked when the core has seen the AXI
reset (``axi_reset_seen``). For a zone start at the pins in core cycle ``z``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``axi_rst_n``
     - ``cfg_active``
   * - high in cycles ``z + 1`` to ``z + 3`` and at the end of cycle ``z``
     - takes the values held during cycle ``z + 1``
   * - low at the end of cycle ``z + 1``
     - unchanged
   * - falls in cycle ``z + 2`` or ``z + 3``, or rises in cycle ``z + 1``
     - either of the two rows above, never a mix of old and new fields

After a long AXI reset the settings in the core stay as they were until the
first zone start that is not blocked, which then commits the reset values or
any values written since.

Status reads around a core reset
--------------------------------

The core reset clears the core status asynchronously while the AXI domain may
be sampling it, so a read is zeroed when the AXI domain has seen the core reset
(``core_reset_seen``) in any of the three ``axi_clk`` cycles from its address
handshake at edge ``H`` to edge ``H + 3``. ``STATUS`` reads 0x2 in that case
(bit 0 forced to 0, bit 1 set).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``rst_n``
     - Core fields of the read
   * - low at edge ``H``
     - 0
   * - high at every edge from ``H - 3`` to ``H + 1``
     - the values at edge ``H``
   * - falls between edges ``H`` and ``H + 1``, or rises between edges ``H - 3``
       and ``H``
     - either of the two rows above, never a corrupt value

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low time, with both clocks running
   * - ``rst_n``
     - 8 ``clk`` cycles (74 ns)
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles, 74 ns)

These lengths follow from what each reset must clear.

- Pipelines. All flops have an asynchronous reset, so the update pipeline, the
  lanes, the result buffers, the window's control, the skid buffer and the
  AXI channels are cleared by the assertion itself and need no clock edge. The
  reset network reaches all flops within one cycle.
- Handshakes. ``ts_ready``, ``pt_valid`` and the AXI readies and response
  valids drop with the assertion, so no transfer completes in reset at any
  length. A transfer between clocks that the reset cuts is lost in both
  domains.
- Histogram clear. The clear runs after the release, for 514 cycles, and
  restarts if a new reset comes. The reset does not have to cover it, and the
  port stays closed through it. The clear also repairs a word that a reset in
  the middle of a macro write left corrupt.
- Clocks. The other domain must see each reset for the commit and status rules
  to hold. Its two-flop synchronizer must sample the reset low at least once
  with setup and hold met even when its first sample falls in the
  metastability window, so the reset must span two edges of the sampling
  clock. For ``rst_n``, sampled by ``axi_clk``, that is 2 x 18.518 = 37 ns, or
  four core cycles. For ``axi_rst_n``, sampled by ``clk``, it is two core cycles.
  The synchronizer's stretch then holds the seen flag for one more cycle.
- Release. The reset's synchronizer adds two edges after the release, which are
  not part of the low time.

The largest need is the 37 ns of ``rst_n``. Twice that, 74 ns, is required of
both resets, which leaves margin for the skew of the reset network and gives
both resets one length in time.

The bench runs ``resets``, ``reset_min``, ``axi`` and ``reset_edges`` apply the
resets at these lengths and longer. The case that each run covers, and the cases that no
run covers, are listed in *Rockrose-SRR design review*, section "Reset cases".
