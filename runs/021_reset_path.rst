021 Reset path of the shift mode, flat against the top alone
=============================================================

Run 020 read the worst shift setup at +12.59 ns in flat timing and at
+13.69 ns at the top alone with the partition's Liberty views. The
reset paths into the partitions were timed on the release 1.1 layouts (partition of run
018d, top of run 018e), flat and at the top alone, in both modes at the
slow, typical and fast corners, each on its own extraction. No layout was
rebuilt.

Cause
-----

The worst shift path in both sessions runs from ``rst_n`` through the top's
``scan_mode`` multiplexer and reset tree into ``u_part3``. The shift SDC
bounded it with ``set_max_delay -ignore_clock_latency 20.0``. Flat timing
ends that bound at the flop's reset pin, where no clock latency counts. The
top alone ends it at the partition's ``rst_n`` setup arc, which the view
writer computed as reset tree plus recovery less the partition's own clock
insertion. The difference is that insertion, stage by stage (ns, worst
path into ``u_part3``):

==========================================================  =======  =======  =======
stage                                                       slow     typ      fast
==========================================================  =======  =======  =======
``rst_n`` to ``u_part3/rst_n``, both sessions               3.764    2.295    1.451
``u_part3/rst_n`` to the flop's ``RESET_B`` (flat)          3.364    2.059    1.307
recovery time (flat)                                        0.280    0.161    0.092
flat slack, 20 less both and recovery                       12.591   15.483   17.150
view's ``rst_n`` setup arc (top alone)                      2.545    1.524    0.927
top alone slack, 20 less arrival and arc                    13.691   16.180   17.622
partition clock insertion to that flop                      1.101    0.696    0.489
flat less top alone                                         -1.100   -0.697   -0.472
==========================================================  =======  =======  =======

The flop is ``u_bank_ctrl.sts_skipped[6]`` at slow and typical and a
divider stage of lane 0 at fast, behind a clock gate. Reset tree plus
recovery less insertion gives the view's arc within 0.002 ns at slow and
typical, and 0.017 ns at fast, where the arc's worst flop is another one.
From the flat report at slow::

       0.946    0.106    3.765 ^ u_part3/hold5670/A (sg13g2_buf_1)
       0.232    0.002    7.129 ^ u_part3/u_bank_ctrl.sts_skipped[6]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
               20.000   20.000   max_delay
               -0.280   19.720   library recovery time
                        12.591   slack (MET)

and from the top alone::

       0.945    0.105    3.764 ^ u_part3/rst_n (srr_partition)
               20.000   20.000   max_delay
               -2.545   17.455   library setup time
                        13.691   slack (MET)

The functional mode was timed the same way. Its 5 ns bound from the raw
pins reaches only the synchronizers and the first stages of the two
``signal_sync``, since ``scan_mode`` low selects the synchronized resets.
The partitions' reset comes from ``u_core_reset.sync_n`` as a register path
with the clock's latency at both ends, and flat timing and the top alone
agree within 0.001 ns at every corner.

Fix
---

The shift SDC of the top now times ``rst_n`` and ``axi_rst_n`` as the
tester drives them, with the other pins: input delays against ``scan_clk``
at the mean arrival, 12.0 ns maximum and 0.0 ns minimum. Recovery then
counts the capture clock through the partition's tree flat, as the view
does at the top alone. Keeping the hold false path beside the
input delays was tried too. The sign-off command refused it::

    fail port_hold: 2 ports are timed against a clock for setup, with hold cut
         (give an asynchronous one a set_max_delay): axi_rst_n, rst_n

so removal from the reset pins is timed in shift against the 0 ns minimum.
The functional constraints are unchanged, and so is the partition's SDC.

``make boundary-timing`` now compares four classes of path across each
partition boundary (register to register, top input to partition register,
partition register to top output, and the resets with recovery and
removal) and fails where the top alone times no such path or flat timing
reads over 0.05 ns less slack. In shift the top alone is judged through the
partition's shift views and timed again, for information, through the
functional views that sign-off reads. On the release constraints it fails::

    fault: shift/slow reset recovery 1 (rst_n to u_part3/u_bank_ctrl.sts_skipped[6]$_DFF_PN0_/RESET_B):
        flat +12.591 ns, top alone +13.691 ns (flat timing tighter by 1.100 ns)
    boundary_timing: FAIL, flat timing tighter than the top alone at shift/slow reset recovery 1;
        100 boundary paths in 2 of 2 scenes, 20 where the top alone times no such path or flat
        timing is tighter by over 0.05 ns

and on the new ones it passes::

    boundary_timing: PASS, 240 boundary paths in 4 of 4 scenes, 0 where the top alone times no
        such path or flat timing is tighter by over 0.05 ns

``make check-boundary-timing-case`` fails on each of its three bad inputs
for its own reason: an unreadable slack of the top alone, a missing end of
the reset removal section, and a flat setup path set to -1.000 ns against
+2.952 ns at the top alone.

Results
-------

Worst reset path into a partition, flat against the top alone (ns):

======  ======  ========  =================  =================  ===============
mode    corner  check     before             after              source
======  ======  ========  =================  =================  ===============
func    slow    recovery  +1.549 / +1.548    unchanged          timer sessions
func    typ     recovery  +4.448 / +4.449    unchanged          timer sessions
func    fast    recovery  +6.127 / +6.128    unchanged          timer sessions
func    slow    removal   +2.105 / +2.104    unchanged          timer sessions
func    typ     removal   +1.273 / +1.272    unchanged          timer sessions
func    fast    removal   +0.805 / +0.804    unchanged          timer sessions
shift   slow    recovery  +12.591 / +13.691  +20.057 / +20.075  timer sessions
shift   typ     recovery  +15.483 / +16.180  +23.054 / +23.057  timer sessions
shift   fast    recovery  +17.150 / +17.622  +24.781 / +24.773  timer sessions
shift   slow    removal   not timed          +2.251 / +2.234    boundary timing
shift   typ     removal   not timed          +1.356 / +1.354    timer sessions
shift   fast    removal   not timed          +0.859 / +0.865    boundary timing
======  ======  ========  =================  =================  ===============

Each cell gives flat timing, then the top alone.

Sign-off command on the top (``--only slack,electrical,sdc,constrained,exceptions``,
and ``crossings`` after the change), worst slack of each mode (ns):

======  ============  ============  ============  ============
mode    setup before  setup after   hold before   hold after
======  ============  ============  ============  ============
func    +0.953 slow   +0.953 slow   +0.101 fast   +0.101 fast
shift   +13.691 slow  +20.072 slow  +0.102 fast   +0.037 fast
======  ============  ============  ============  ============

Every item passed before and after. Before, the ``constrained`` check
noted the reset pins as timed by a maximum delay alone, with no port
budget. Now the ``sdc`` check holds them to the shift budget of every pin
(0 to 12 ns), and the exceptions fell from 8 to 6. The new worst shift
hold is ``axi_rst_n`` to the first stage of ``u_cfg_commit.u_axi_reset_sync``,
a D input that the scan enable deselects while shifting. ``make flat-timing``
reads that hold at +0.028 ns (fast) and the shift setup at +20.057 ns
(slow), against +0.094 and +12.591 ns before. Its functional figures did
not change.

Boundary comparison after the change, least flat less top alone over both
corners (ns):

===================  ===============  ===============  ===============  ===============
class                func setup       func hold        shift setup      shift hold
===================  ===============  ===============  ===============  ===============
register_register    -0.010           +0.000           -0.010           +0.000
port_register        -0.026           -0.007           -0.020           -0.007
register_port        no path          no path          no path          no path
reset                -0.001           +0.001           -0.019           -0.006
===================  ===============  ===============  ===============  ===============

For the reset class the columns are recovery and removal. Each class has
its ten worst paths at each corner, except register to port: no partition
register reaches a top output without a top register between. Through the
functional views that sign-off reads, the shift figures are the same, since
the two views give ``rst_n`` and the other compared pins the same arcs.

Not checked
-----------

- The layouts were not rebuilt. The flow reads the shift SDC from the clock
  tree on, so the next ``make signoff`` lays the top out again from that
  stage, with removal from the reset pins now in its shift hold repair.
- Only the sign-off checks named above were run, on the layout of run 018e.
  The command's ``hold_slack_ns`` figure moves from +0.101 to +0.037 ns,
  which ``runs/signoff.csv`` does not hold yet.
- The comparison takes the ten worst paths of each class, check and
  corner, not every path, and times slow and fast only.
- The partition's own budgets for ``rst_n`` are below what the top spends
  (*Constraints*, section "Partition port budgets"): flat timing reads the
  partitions' recovery 2.07 ns (shift) and 0.37 ns (func) tighter than the
  partition alone. That comparison is for information only.
- Of the project's scripts only ``make flat-timing``, ``make
  boundary-timing`` and ``make check-boundary-timing-case`` were run.
