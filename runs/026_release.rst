026 Release run 1.2: one make signoff on the release commit
===========================================================

``make signoff`` ran once, as one target, in a fresh clone of commit
3236045 with an empty ``build/`` and an empty HOME, at the committed job
count (``SIGNOFF_FULL_JOBS`` 6, layout at 8 threads). It builds both levels
from the RTL to GDS, runs the sign-off command on the partition and then on
the top, each with ``--record`` and followed by the comparison of the flow's
slacks with the command's, and then the project's scripts. ``make handoff``
and ``make handoff-check`` then ran in the same checkout, after the target.
The run before it on commit 19a1154 (run 025) failed the top's netlist
simulation on a bench fault, mended in 3236045.

Both levels passed, and so did every script::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srr_top: 30 passed; not applicable: lock, frozen, faults, record
    signoff scripts failed: none
    failed steps: none

    real    74m43.319s

The command's own time was 22 minutes at the partition (its last check,
``mutants``, ended at 1,333 s) and 25 minutes at the top (1,485 s).

Results
-------

Worst slack of each mode over the slow, typical and fast corners, setup
with recovery and hold with removal (ns):

========================  ==========================  ==========================
Figure                    srr_partition               srr_top
========================  ==========================  ==========================
Verdict                   SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
func setup, hold          +1.395, +0.092              +0.953, +0.100
shift setup, hold         +22.122, +0.092             +20.092, +0.100
Die (um)                  760.32 x 1,459.08           3,584.64 x 1,629.18
Cell area (um2)           317,183                     163,144
Utilization (flow)        63.7% (59.6% placed)        14.9% (13.7% placed)
DRC, LVS                  0 markers, clean            0 markers, clean
Antenna, router           0, 0                        0, 0
IR drop                   0.99 mV (0.08%)             0.60 mV (0.05%)
Power                     13.1 mW                     55.1 mW with partitions
Lines, branches           99.7%, 99.7%                99.6%, 99.6%
Mutants, control          29 of 30, 19 of 20          29 of 30, 18 of 20
Time of the command       22 min                      25 min
========================  ==========================  ==========================

The worst shift setup of the partition is the recovery of ``rst_n`` into
``u_bank_ctrl.sts_skipped[6]``, and of the top the input delay of ``rst_n``
into ``u_part3/rst_n``. The worst shift hold of the top is ``ts2_code[0]``
into ``u_part2``. The partition's mutant count takes the credits bench, an
extra bench, into account; by the design's own bench alone, which binds at a
release, it is 28 of 30 (93.3%) and 19 of 20 (95%), survivors 25 and 30 and
control 97. The top's survivors are 18, and 95 and 102 in control.

The layouts were rebuilt bit for bit: partition DEF ``9585b93c…`` and GDS
``5fbe0d0e…`` (release 1.1, run 018d), top DEF ``d8de6a07…`` and GDS
``02e2a5c6…`` (run 023). The partition's views rebuilt in the checkout,
functional and shift, and its abstract equal the committed ones under
``views/``.

The project's scripts passed on the final netlists and layouts:

- scan shift and scan capture, partition 4 chains of 2,589 flops, top 20
  chains of 12,012 flops with the partitions' chains;
- the four-state reset check on the RTL, synthesized and final netlists
  (858 core cycles);
- flat timing on each corner's own extraction, setup +0.953 ns (func, slow)
  and hold +0.090 ns (func, fast); shift setup +20.076 ns (slow) and
  +24.784 ns (fast), shift hold +0.342 ns and +0.090 ns;
- the clock report, largest skew 0.293 ns (top, func, slow);
- the boundary-path comparison, 240 paths in 4 scenes (register to
  register, port to register and reset recovery and removal, 10 of each
  check; no register-to-port path crosses a boundary): flat timing is
  nowhere tighter than the top alone by over 0.05 ns, and the two agree
  within 0.027 ns on every class; the worst shift reset recovery agrees
  within 0.019 ns, as in run 023;
- the abstract check.

Flow against sign-off
---------------------

``scripts/timing_agreement.py`` after each level's run, the flow's final
worst slack against the command's (ns)::

    srr_partition  every mode and corner within 0.016
    srr_top        func   slow   setup     0.951     0.953  -0.002
                   func   typ    setup     2.095     2.161  -0.066  over tolerance
                   func   fast   hold      0.058     0.100  -0.042
                   shift  slow   hold      0.348     0.327  +0.021

The other top figures agree within 0.041 ns. The one gap over 0.05 ns is
the one of release 1.1, with its cause from run 018: the flow picks the
port budget's reference register once for all corners.

Hand-off
--------

``make handoff`` took 13 min 48 s and wrote 38 files and a manifest, 19 for
each level: GDS, abstract LEF, netlist with and without supply pins, SPEF
at each corner, Liberty views of both modes at each corner and a
stand-alone SDC of each mode and corner. ``make handoff-check`` then passed
every item at both levels in 6 min 16 s::

    check_handoff srr_partition: 92 passed, 0 failed
    check_handoff srr_top: 92 passed, 0 failed

The Liberty views' arcs, outputs, setup and hold of both modes, agree with
each level's own timing within 0.009 ns, and each stand-alone SDC's port
slacks equal the flow's SDC's within 0.0001 ns at every level, mode and
corner.

Differences from release 1.1 (run 020)
--------------------------------------

- Commit 3236045 against f2ffa70. The RTL is unchanged. The shift
  constraints of the top time the reset pins as tester inputs, each level
  has shift views, the boundary comparison takes four classes of path, and
  the bench checks more of the resets (release note, section "Release
  1.2").
- The partition's layout, views and verdict are unchanged, and so are its
  slacks, area, coverage and mutant counts. Its power reads 13.13 mW against
  13.07 mW, from the workload run of the changed bench.
- The top was laid out again (run 023): DEF ``d8de6a07…`` and GDS
  ``02e2a5c6…`` against ``a14d4952…`` and ``c2bd7d8b…``. Functional setup
  +0.953 ns as before, hold +0.100 ns against +0.101 ns. The worst shift
  setup is +20.092 ns against +13.691 ns, since the reset pins are no longer
  bounded by a 20 ns maximum delay without clock latency; shift hold
  +0.100 ns against +0.102 ns. Cell area 163,144 against 163,136 um2, power
  55.1 against 54.9 mW, IR drop 0.60 against 0.62 mV, branch coverage 99.6%
  against 99.4%.
- The top's timing exceptions went from 8 to 6, the excepted endpoints from
  3,340 to 16 and the largest maximum delay from 25 to 5 ns.
- Flat timing: hold +0.090 ns against +0.094 ns; shift setup +20.076 ns
  flat against +12.59 ns.
- The boundary comparison covers 240 paths against 80, and the 1.1 ns gap
  of the worst shift setup between flat timing and the top alone is gone.
- The hand-off checks cover the shift views too: 92 items at each level
  against 68.
- The target took 75 minutes against 212, mostly from the bench's build
  (run 022).

CI alone
--------

A clean clone of 3236045 with an empty ``build/`` and an empty HOME ran
``.ci/run`` alone after the hand-off, in 12 min 10 s (730 s), all 16 steps
passing. The load, read every 10 s, averaged 13.0 and peaked at 19.9 on 15
cores. Step times from the log (s)::

    step                            start     time  result
    ci-design-srr_partition             0      608  passed
    ci-design-srr_top                   0      723  passed
    bench-one-lane                      0      467  passed
    bench-lane                        467       39  passed
    route                               0      428  passed
    route-gate-srr_partition          428        0  passed
    equiv-srr_partition               428        6  passed
    ci-early-srr_partition            434       36  passed
    ci-layout-srr_partition           470       22  passed
    route-gate-srr_top                492        0  passed
    equiv-srr_top                     492        3  passed
    ci-early-srr_top                  495       15  passed
    ci-layout-srr_top                 510       11  passed
    checks                            521        9  passed
    check-route-gate-case             530        0  passed
    timing-agreement-case             530        0  passed
    whole: 723 s

Against commit 6efae8b in run 022 (657 s), the top's design group took
723 s against 657 s, the partition's 608 s against 567 s and the flow 428 s
against 362 s. Between the two commits the flow's inputs are the same and
the bench changed by one condition, so these differences are the machine's
variation between two runs; its cause was not looked for further.

The released top's GDS is the one that the deep-mode DRC of run 024 read to
completion (512 ``metal1_pin_Offgrid`` markers inside the kit's single-port
memory, nothing else) and that the stricter antenna deck of run 025 read
with no marker.
