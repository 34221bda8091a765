020 Release run 1.1: one make signoff on the release commit
===========================================================

``make signoff`` was run once, as one target, in a fresh clone of commit
f2ffa70 with an empty ``build/`` and an empty HOME, at the committed job
count (``SIGNOFF_FULL_JOBS`` 6, layout at 8 threads). It builds both levels
from the RTL to GDS, runs the sign-off command on the partition and then on
the top, each with ``--record`` and followed by the comparison of the flow's
slacks with the command's, and then the project's scripts. ``make handoff``
and ``make handoff-check`` ran in the same checkout.

Both levels passed, and so did every script::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srr_top: 30 passed; not applicable: lock, frozen, faults, record
    signoff scripts failed: none
    failed steps: none

    real    211m53.349s

The project's scripts passed on the final netlists and layouts:

- scan shift and scan capture, partition 4 chains of 2,589 flops, top 20
  chains of 12,012 flops with the partitions' chains;
- the four-state reset check on the RTL, synthesized and final netlists
  (858 core cycles);
- flat timing on each corner's own extraction, setup +0.953 ns (func, slow)
  and hold +0.094 ns (func, fast), shift met at both corners;
- the clock report, largest skew 0.294 ns (top, func, slow);
- the boundary-path comparison, 80 register-to-register paths in 4 scenes:
  flat timing and the top alone agree within 0.01 ns on each, and the
  partition's own budgets differ as described in the README; the worst
  shift setup of each session differs by 1.1 ns (+12.59 flat against
  +13.69 ns at the top alone) on a path outside the compared ones;
- the abstract check.

``make handoff`` (11 minutes) and ``make handoff-check`` (4 minutes) ran in
the same checkout, beside the top's sign-off once its layout was built, to
save time; they read only finished files of the flow. The hand-off holds 32
files and a manifest, and every check passed, 68 of 68 at each level.

Results
-------

========================  ==========================  ==========================
Figure                    srr_partition               srr_top
========================  ==========================  ==========================
Verdict                   SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
Setup, hold (ns)          +1.395, +0.092              +0.953, +0.101
Die (um)                  760.32 x 1,459.08           3,584.64 x 1,629.18
Cell area (um2)           317,183                     163,136
Utilization (flow)        63.7% (59.6% placed)        14.9% (13.7% placed)
DRC, LVS                  0 markers, clean            0 markers, clean
IR drop                   0.99 mV (0.08%)             0.62 mV (0.05%)
Power                     13.1 mW                     54.9 mW with partitions
Lines, branches           99.7%, 99.7%                99.6%, 99.4%
Mutants, control          29 of 30, 19 of 20          29 of 30, 18 of 20
Time of the command       93 min                      96 min
========================  ==========================  ==========================

The layouts are those of runs 018d (partition) and 018e (top), rebuilt bit
for bit: partition DEF ``9585b93c…`` and GDS ``5fbe0d0e…``, top DEF
``a14d4952…`` and GDS ``c2bd7d8b…``. The partition's views, rebuilt in the
checkout, equal the committed ones.

The partition's mutant count takes the credits bench, an extra bench, into
account; by the design's own bench alone, which binds at a release, it is
28 of 30 (93.3%), survivors 25 and 30. With the credits bench the survivor
is 25 (``saturated_q`` without its reset).

Flow against sign-off
---------------------

``scripts/timing_agreement.py`` after each level's run, the flow's final
worst slack against the command's (ns)::

    srr_partition  every mode and corner within 0.016
    srr_top        func   slow   setup     0.952     0.953  -0.001
                   func   slow   hold      0.291     0.315  -0.024
                   func   typ    setup     2.106     2.174  -0.068  over tolerance
                   func   fast   setup     2.450     2.494  -0.044
                   func   fast   hold      0.062     0.101  -0.039
                   shift  slow   hold      0.342     0.321  +0.021

The other top figures agree within 0.017 ns. The one gap over 0.05 ns has
the cause given in run 018: the flow picks the port budget's reference
register once for all corners. The ten worst setup endpoints of each level
agree within 0.004 ns.

After the run
-------------

Commit 1b22b5a gives the hand-off's three timing scripts one shared reader
of a level at one corner and renames the sign-off SDC procedures in their
messages. ``make handoff``, ``make handoff-check`` and ``make
handoff-check-sdc-case`` were run again on it in the release checkout and
passed: 68 of 68 items at each level, and the bad case failed on its two
faults, as it must.

Not run
-------

The deep-mode DRC of the top (``make top-drc-deep``) ran beside the first
hour of this run on the same top GDS and was then stopped, unfinished, so
that the sign-off command had the machine. The release 1.0 top's result
stands in ``signoff/pending`` for the old layout only. The partition's
command took 93 minutes against 68 in run 016, partly because of that run
and partly because of the credits bench in its mutant check.
