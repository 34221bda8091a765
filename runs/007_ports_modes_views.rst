007 Port buffers, both modes in repair, committed partition views
=================================================================

The first sign-off run of the partition passed every layout and timing
check but one, and flat timing across both levels (``make flat-timing``)
failed in three ways. This run fixes them in the flow and the constraints,
and lays the top out against the partition's committed views.

Port buffers
------------

Sign-off asks for a buffer or pad between each port that switches and the
logic behind it::

    fail port_buffers: 51 ports meet logic with no buffer or pad between: cfg_min_open[10], cfg_min_open[11], cfg_min_open[5], res_credit, res_flags[1] and 46 more

Placement now buffers every input, and every output with ``sg13g2_buf_4``,
before repair. Clock inputs are left to the tree. The scan enable (and
``scan_mode`` at the top) is held by case analysis in the functional mode,
which the port buffering skips, so each is buffered explicitly. With
``sg13g2_buf_1`` on the outputs, ``u_part3/ts_ready_out`` sat at its 0.30 pF
limit at the top.

At the top, buffers on the 96 inputs that run straight into a partition
(timestamps and scan inputs) had no row to stand in, since the 10 um margin
above the partitions holds none. They landed in the channels, up to 870 um
from their pins, and global routing failed (run 007a, 1,166 tracks). Those
inputs keep no buffer at the top, because the partition buffers them at its
own pins.

Partition electrical check after the fix (``signoff run ... --only
electrical``): ``PASS electrical 19 of 19 items passed``.

Timing in both modes
--------------------

From the clock tree on, every step reads the functional and the shift
constraints as two modes and times four scenes (func and shift, slow and
fast). Repair works on all four, so the shift paths no longer need the scan
enable freed in the functional mode.

Three faults came from the flat timing of run 006:

- Hold at the AXI outputs, func fast -0.484 ns and slow -0.248 ns. OpenSTA
  times these outputs from the early source latency of ``axi_clk`` (-0.3 ns)
  against the late one (+0.3 ns) at the reference register, and credits no
  shared clock path. The router's timer took 0.611 ns off as common path and
  saw +0.089 ns. The flow now adds 0.65 ns as an outside hold time on those
  outputs whenever it reads the constraints after the tree, so its repair
  sees what sign-off sees.
- ``axi_clk`` reached the AXI registers 1.2 ns before ``core_clk`` reached
  the core registers, because its tree serves 145 registers and the core
  tree waits for the partitions' insertion delay. The top's clock step puts
  buffers at the ``axi_clk`` root until the mean arrivals meet (10 buffers,
  core 2.100 ns and AXI 2.098 ns at slow, 0.952 and 0.894 ns at fast). This
  also cured shift hold at the AXI outputs (-0.655 ns), which count from the
  mean arrival of all the scan clock's registers.
- Shift setup -1.783 ns on the 5 ns bound from ``rst_n`` to every reset pin.
  The bound was copied from the functional mode, where it reaches only the
  synchronizers. In shift the tester moves the reset pins with its other
  pins, at most 12 ns after a scan clock edge, and the next edge comes 40 ns
  later, so the shift constraints now bound the path at 20 ns (6.8 ns used).

Flat timing, final netlists and extracted parasitics:

=====  ======  ============  ===========  ============  ===========
Mode   Corner  Setup before  Setup after  Hold before   Hold after
=====  ======  ============  ===========  ============  ===========
func   slow    0.899         0.609        -0.248        0.246
func   fast    2.159         1.967        -0.484        0.060
shift  slow    -1.783        12.452       -0.655        0.248
shift  fast    2.185         16.897       -0.319        0.061
=====  ======  ============  ===========  ============  ===========

``flat_timing: PASS, worst setup 0.609 ns (func/slow), worst hold 0.060 ns
(func/fast)``. The flow's own figures for the top are 0.592 ns and 0.052 ns.

Committed views
---------------

The partition's LEF and its three timing views (one corner a session, from
the functional constraints without the driving cells) are copied under
``views/`` by ``make views-commit``, and each names on its first line the
targets that write and copy it. The top's flow reads them there, so both
levels can be laid out at once, and sign-off checks them against the built
ones (``rebuilt``, 4 of 4 after the views carried their own first line).

Global-route overflow of the top
--------------------------------

The top's overflow was 3 tracks before this run and 7 to 9 after it. It is
left open in signoff/pending. The hot gcells lie in the south strip just
below the partitions, beside the via stacks that join the Metal1 rails to
the 5 um TopMetal1 straps and leave 4 vertical tracks a gcell. The hold
buffers of the AXI crossings, which the balanced ``axi_clk`` now needs, add
to them. Tried, with the overflow at global route:

=============================================================  ========
Change                                                         Overflow
=============================================================  ========
none (hold repair after the tree)                              7 to 9
no hold repair after the tree                                  3
placement density 0.5 in place of 0.7                          187
Metal2 adjustment 0.55 in place of 0.65                        5
Metal2 0.45 or 0.3, upper layers 0.05 or 0, 100 iterations     1 to 2
routability-driven global placement                            7
padding of 1 or 2 sites on every cell                          1
stacks of four cuts in place of twelve                         262
=============================================================  ========

Detailed routing ends with no marker and no unrouted net at both levels.
Not checked here: the bench, power and IR (the bench fails for reasons
outside the layout), DRC and LVS of the new layouts, and IR drop of the
balanced AXI tree.

CI wall time
------------

Measured step by step in the working tree, not from an empty build: design
and bench 192 s (partition) and 180 s (top); the flow from the partition's
placement to both final layouts about 4 minutes (place 22 s, tree to final
95 s, views 6 s, top 75 s); route gates under 1 s; equivalence 6 s and 3 s;
early runs 34 s and 22 s; layout checks 21 s and 18 s; own checks 11 s.
Synthesis of both levels was not timed here. Without it the steps come to
about 13 minutes.
