016 Release run: one make signoff on the final commit
======================================================

``make signoff`` was run once, as one target, in a fresh clone of commit
d615fcf with an empty ``build/`` and an empty HOME, at the committed job
count (``SIGNOFF_FULL_JOBS`` 6, layout at 8 threads). It builds both levels
from the RTL to GDS, runs the sign-off command on the partition and then on
the top, each with ``--record``, and then the project's scripts.
``make handoff`` and ``make handoff-check`` followed in the same checkout.

Both levels passed, and so did every script::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srr_top: 30 passed; not applicable: lock, frozen, faults, record
    signoff scripts failed: none
    failed steps: none

    real    183m49.242s

Results
-------

========================  ==========================  ==========================
Figure                    srr_partition               srr_top
========================  ==========================  ==========================
Verdict                   SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
Setup, hold (ns)          +0.815, +0.092              +0.142, +0.070
Die (um)                  760.32 x 1,459.08           3,584.64 x 1,629.18
Cell area (um2)           310,101                     159,945
Cells (synthesis)         14,967                      4,422
DRC, LVS                  0 markers, clean            0 markers, clean
IR drop                   0.56 mV (0.05%)             0.43 mV (0.04%)
Power                     12.8 mW                     53.8 mW with partitions
Lines, branches           99.7%, 99.3%                99.4%, 98.7%
Mutants, control          28 of 30, 19 of 20          29 of 30, 18 of 20
Time of the command       68 min                      90 min
========================  ==========================  ==========================

The layouts are those of runs 009c (partition) and 014e (top), rebuilt bit
for bit: partition DEF ``b1335730…`` and GDS ``77a66d1b…``, top DEF
``fd6ee31d…`` and GDS ``fcaabe93…``. The command's ``--record`` wrote the
same figures as run 015, so ``runs/signoff.csv`` did not change. The
survivors are the partition's mutants 25, 30 and 97 and the top's 18, 95
and 102.

The project's scripts passed on the final netlists and layouts:

- scan shift and scan capture, partition 4 chains of 2,589 flops, top 20
  chains of 12,012 flops with the partitions' chains;
- the four-state reset check on the RTL, synthesized and final netlists
  (858 core cycles);
- flat timing, setup +0.731 ns (func, slow) and hold +0.061 ns (func, fast),
  shift met at both corners;
- the clock report, largest skew 0.467 ns (top, shift, slow);
- the abstract check, 13 items.

The flows took about 7 minutes at the partition and 6 at the top, the
sign-off command 68 and 90 minutes, and the scripts 13 minutes. The top's
command ran longer than in run 015 (77 minutes) because bench work for the
next commits ran on the same machine.

Against the README
------------------

Every figure of the README's table equals this run's. The differences are in
how it was made: run 015 signed off the partition on commit 5d6db0d and the
top on a3373b3, and this run made both, and the scripts, in one
``make signoff`` on d615fcf. That took 184 minutes, against about 2.5 to 3
hours estimated.

Hand-off
--------

``make handoff`` took 19 minutes in the same checkout and wrote 24 files
with a manifest under ``build/handoff``:

====================================  ==================  ==================
File                                  srr_partition       srr_top
====================================  ==================  ==================
GDS                                   22.9 MB             48.3 MB
LEF abstract                          0.47 MB             1.29 MB
Liberty, slow, typical, fast          0.58 MB each        0.97 to 1.02 MB
Netlist, with supply pins             5.6 MB              13.4 MB
Netlist, without                      4.0 MB              8.2 MB
SPEF, slow, typical, fast             18.7 MB each        13.7 MB each
SDC, func and shift                   1.8 and 1.3 kB      3.4 and 2.6 kB
====================================  ==================  ==================

The withdrawn-macro check passed on every netlist and GDS of the hand-off.
``make handoff-check`` passed 48 of 50 items at the partition and 47 of 50
at the top. The misses are the open row ``handoff_check/outputs``, with the
same figures as before::

    FAIL  timing/slow/outputs  220 arcs, worst Liberty minus layout -0.027 ns; 91 off by over 0.010
    FAIL  timing/typ/outputs   220 arcs, worst Liberty minus layout -0.015 ns; 23 off by over 0.010
    check_handoff srr_partition: 48 passed, 2 failed
    FAIL  timing/slow/outputs  254 arcs, worst Liberty minus layout -0.094 ns; 69 off by over 0.010
    FAIL  timing/typ/outputs   254 arcs, worst Liberty minus layout -0.055 ns; 54 off by over 0.010
    FAIL  timing/fast/outputs  254 arcs, worst Liberty minus layout -0.030 ns; 32 off by over 0.010
    check_handoff srr_top: 47 passed, 3 failed

Setup, hold and input arcs agree within 0.010 ns at every corner, and the
LEF, netlists and SPEF agree with their sources.

Deep-mode DRC of the top
------------------------

``scripts/top_drc_deep.py`` ran on the top GDS of run 014e (``fcaabe93…``,
the GDS of this run) with 4 parts and a limit of 4 hours, beside the run
above. It ended this time. The main rules found the 512
``metal1_pin_Offgrid`` markers of the kit's single-port memory (run 013) and
nothing else, and the maximal rule set ended after 7,823 s with no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 7822.69 seconds
    Violated rules are : {'metal1_pin_Offgrid'}
    top_drc_deep: FAIL, 512 markers in 1 results databases (.../srr_top/final.gds, deep mode, main and extra rules, no density or antenna rules)

Not run
-------

- The command's lock check, which has no lock to compare in a checkout that
  stands alone.
- ``make ci`` in this checkout. CI runs on its own clean checkout.
