Constraints
===========

Rockrose-SRR has two clocks in normal operation and one in test, and both
levels are timed in two modes. The constraint files are in ``flow/constraints``,
one for each level and mode:

===========================  ==========  ======  ========================================================
file                         level       mode    clocks
===========================  ==========  ======  ========================================================
``srr_top_func.sdc``         top         func    ``core_clk`` on ``clk``, ``axi_clk`` on ``axi_clk``
``srr_top_shift.sdc``        top         shift   ``scan_clk`` on ``clk`` and ``axi_clk``
``srr_partition_func.sdc``   partition   func    ``core_clk`` on ``clk``
``srr_partition_shift.sdc``  partition   shift   ``scan_clk`` on ``clk``
===========================  ==========  ======  ========================================================

The functional files are the ones that synthesis and layout read. Sign-off
reads all four, one session for each mode and corner.

Clocks
------

==============  =========  ====================================================
clock           period     notes
==============  =========  ====================================================
``core_clk``    9.259 ns   108 MHz, the specification's slow-corner target
``axi_clk``     18.518 ns  ``core_clk`` divided by two outside the block
``scan_clk``    40 ns      25 MHz shift, the same clock on both clock pins
==============  =========  ====================================================

Every clock has 0.28 ns of setup and 0.05 ns of hold uncertainty. Cells and
nets are derated by 5% early and late. The flow sets the same derates again
after it reads the constraints.

``axi_clk`` rises with every other ``core_clk`` edge, so the two clocks are
declared in one SDC with no clock groups, and every path between them is
timed as an ordinary path of one core cycle. The integration notes allow the
edge at ``axi_clk`` to come up to **0.3 ns** before or after the edge at
``clk``. That window is given to ``axi_clk`` as source latency (early -0.3 ns,
late +0.3 ns). On paths between registers of one clock, the timer removes the
difference as common clock pessimism once the tree is built. On paths between
the two clocks it stays, which is the point. It also stays on the AXI ports,
whose delays are measured from an ``axi_clk`` register, so every AXI port
path carries 0.6 ns more than it needs. That costs nothing against the 8.3 ns
budgets, but hold repair will add about 0.6 ns of delay at the fast corner on
each AXI input and output path.

Ports
-----

Inputs are driven by ``sg13g2_buf_4``, clocks included, and outputs carry
20 fF. Port delays are written against the mean clock arrival at the
registers: the constraints source the sign-off library's ``sdc.tcl`` and take
the clock words from ``at_mean_arrival``. Before the tree that is the clock
alone, and after it the register nearest the mean serves as reference pin.
Synthesis needs ``/opt/signoff`` as an SDC folder for this.

The top's budgets are the specification's:

=========================  ======  =========  ============  =============
ports                      edge    clock      input (ns)    output (ns)
=========================  ======  =========  ============  =============
``ts0_*`` to ``ts3_*``     north   core_clk   6.0
``ts_ready``               north   core_clk                 6.0
``tc_*``                   north   core_clk   4.2
``pt_ready``               south   core_clk   4.6
``pt_valid``, ``pt_data``  south   core_clk                 4.6
``s_axi_*``                west    axi_clk    8.3           8.3
``scan_*`` (shift)         south   scan_clk   12.0          12.0
=========================  ======  =========  ============  =============

Every ``-min`` delay is 0. In the functional mode the scan pins carry nothing,
but ``scan_in`` still reaches the flops' scan inputs and ``scan_out`` is a
flop output. They are timed as the other south-edge pins (4.6 ns) so that
nothing is left unconstrained. In shift every other pin gets the scan pins'
12 ns, which is how a tester drives and strobes them. These two groups are
the project's own limits, in the sign-off configuration of the top.

Modes and case analysis
-----------------------

======  ===========  ==============  ===================================================
mode    ``scan_en``  ``scan_mode``   effect
======  ===========  ==============  ===================================================
func    0            0               flops take their functional inputs, the resets
                                     come from the synchronizers
shift   1            1               flops take their scan inputs, clock gates are open,
                                     the raw reset pins drive every reset
======  ===========  ==============  ===================================================

The partition has no ``scan_mode`` pin. The top gives it the reset that the
top's ``scan_mode`` selects.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI registers. The two modes
reach the reset pins of the flops in different ways, so they are constrained
differently:

======  ==============================  ==============================  ==========================================
mode    what the raw pins reach         constraint                      check at a partition's ``rst_n``
======  ==============================  ==============================  ==========================================
func    the synchronizers only          ``set_max_delay                 register to register, from ``u_core_reset``
                                        -ignore_clock_latency 5.0``,
                                        ``set_false_path -hold``
shift   every reset pin of both levels  input delay against             input to register, from ``rst_n``
                                        ``scan_clk``, 12.0 / 0.0 ns
======  ==============================  ==============================  ==========================================

In the functional mode both pins are asynchronous and each is released
through its own ``reset_sync``, so only the way to the synchronizers needs a
bound, and the pins have no hold check. The bound reaches the two
synchronizer flops of each domain and the first stage of the ``signal_sync``
that samples each raw pin in the other domain, which holds back
configuration and status around that reset. Those windows are counted in
whole core cycles, and the bound keeps the pin's arrival at the sampling
flop under one cycle. From the synchronizers on, every reset pin,
the partitions' included, is timed as a register path with recovery and
removal. The timer does not follow the synchronizers' clear arcs.

With ``scan_mode`` high the synchronizers pass the raw pins, which then
drive every reset tree of both levels. The tester holds them inactive while
shifting and moves them only with its other pins, no earlier than a
``scan_clk`` edge and at most 12 ns after it. They therefore carry the same
input delays as the other pins, against the mean clock arrival, and
recovery and removal are timed like any register path, with the clock's
latency at both ends. Recovery leaves 40 - 12 - 0.28 = 27.72 ns for the top's
reset tree, the partition's and the recovery time, and removal holds with
the 0 ns minimum.

The shift mode had a 20 ns bound with ``-ignore_clock_latency`` until run
021. Flat timing measured it to each flop's reset pin with no clock latency,
while the partition's views give ``rst_n`` a setup arc from which the
partition's own clock insertion is already taken off. The two therefore
disagreed by that insertion, 1.10 ns at the slow corner. Cutting removal in
shift, as the functional mode does, is not possible with an input delay,
because sign-off keeps the hold check of every port that is timed against a
clock.

Exceptions
----------

Besides the case analysis above, the functional mode of the top has the two
reset exceptions, and there are no others:

===========================================  ====================================================
exception                                    reason
===========================================  ====================================================
``set_max_delay -ignore_clock_latency 5.0``  ``rst_n`` and ``axi_rst_n`` are asynchronous. Their
from ``rst_n`` and ``axi_rst_n``             release is timed from ``reset_sync`` in each domain,
                                             so only assertion needs a bound.
``set_false_path -hold`` from the same pins  An asynchronous pin has no hold check.
===========================================  ====================================================

There is no multicycle path and no false path inside a clock.

Partition port budgets
----------------------

The partition is hardened once and placed four times, so its budgets come
from the longest of the top's wires. The budgets take 0.46 ns per mm of buffered
wire at the slow corner: a chain of ``sg13g2_buf_8`` with 0.5 mm of the
platform's average signal wire (2.07 ohm and 0.173 fF per um) between them
gave 0.229 ns per stage in a short static timing run. A top flop's clock to
output is about 0.45 ns and its setup about 0.3 ns. The floorplan puts the
ready flop, ``tc_ingress``, ``result_collect`` and the configuration
registers in the middle channel, the core reset synchronizer beside the
south clock pins below it, and the AXI registers at the west end. The
farthest partition pin from the middle channel is about 1.5 mm away, and
from the AXI registers about 3.2 mm.

In the functional mode, with 8.98 ns of each cycle left after uncertainty:

===============================  ===============  =====================================  ===========
ports                            delay (ns)       what the top spends                    partition
===============================  ===============  =====================================  ===========
``ts_pixel``, ``ts_code``,       6.4 in           the specification's 6.0 ns outside,    2.58 ns
``ts_valid``                                      0.4 ns for the port buffer and the
                                                  10 um to the partition's north edge
``ts_ready_in``, ``tc_*``,       3.5 in           clock to output, up to 1.5 mm of wire  5.48 ns
``cfg_*``, ``res_credit``,                        and the fan-out to four partitions,
``rst_n``                                         about 1.6 ns
``ts_ready_out``                 6.0 out          1.5 mm, the AND of four readies and    2.98 ns
                                                  the ready flop's setup, about 1.3 ns
``res_*``                        6.0 out          1.5 mm to ``result_collect`` and       2.98 ns
                                                  setup, about 1.0 ns
``sts_*``                        6.0 out          3.2 mm to the AXI registers, the read  2.98 ns
                                                  select, setup and the 0.3 ns
                                                  ``axi_clk`` window, about 3.1 ns
``scan_in``                      3.5 in           timed as the other top-driven pins     5.48 ns
``scan_out``                     6.0 out          timed as the other top-captured pins   2.98 ns
===============================  ===============  =====================================  ===========

The timestamps leave the partition the least, because the readout's 6.0 ns
stays outside. Every timestamp and the global ready go straight to a pin flop
with no logic in front, so 2.58 ns is ample. ``rst_n`` is the top's
synchronized core reset, so it is timed like any other top-driven pin, and
its 5.48 ns holds the partition's own reset tree and the recovery check.
``sts_*`` are captured on ``axi_clk`` at the top. At the partition level only
``core_clk`` exists, and one core cycle is the shortest distance between a
core edge and the next ``axi_clk`` edge.

In shift every pin of the partition is budgeted at 14 ns in and out: the top's
12 ns at its scan pins plus 2 ns for the top's wiring.

The reset is the exception to both figures. In run 021 the top's reset tree
took 3.76 ns at the slow corner from ``rst_n`` to the farthest partition's
pin in shift, and the synchronized reset reached it 0.37 ns later than its
functional budget allows. Flat timing therefore reads the partitions'
recovery 2.07 ns (shift) and 0.37 ns (func) tighter than the partition
alone. The budgets stay as they are, because both recovery checks keep
over 1.5 ns of slack flat and the partition's layout would have to be
rebuilt.

These budgets assume that the top's clock tree brings the partitions'
registers to the same mean arrival as its own. The top's tree must allow for
the insertion delay that the partition's timing views give. The partition's
budgets stand as the project's own limits in its sign-off configuration, so
each partition run holds the constraints to them.
