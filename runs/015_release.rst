015 Release run: make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_FULL_JOBS=8`` was started in a fresh clone with an
empty ``build/`` and an empty HOME. It builds each level from the RTL to
GDS, runs the sign-off command on the partition and then on the top, and
then the project's own scripts.

First attempts
--------------

The first start, on commit 9832a5b, stopped in the partition's design
check::

    FAIL  design       13 of 14 items passed, 15 s
            fail bench/runs: 13 runs (at most 12)

The command takes at most twelve bench runs, and the new frame, reset-edge
and relabel-settings runs had made thirteen. Commit 5d6db0d leaves
``smoke`` out of the sign-off list. It still runs in ``make bench`` and,
with one lane, in CI.

The second start, on commit 5d6db0d, rebuilt the partition bit for bit
(GDS ``77a66d1b…``, the layout of run 009c) and passed its sign-off::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its top, the layout of run 014d, failed::

    FAIL  electrical   15 of 19 items passed, 152 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst _04691_/A 2.738 ns (at most 2.507), _04686_/Y 2.734 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_part3/sts_skipped[8] 309.2 fF (at most 300), u_part3/sts_dropped[0] 308.5 fF (at most 300)
    FAIL  slack        44 of 45 items passed, 153 s
            fail setup/func/slow_1p08V_125C: -0.47868 ns (at least 0), s_axi_araddr[10] to u_axi_regs.s_axi_rdata[1]$_DFF_PP0_/D; 5 of 3692 endpoints miss, by 0.7924 ns in all

The run was stopped there. The cause and the fix of the top's ECO are in
the record of run 014 (run 014e). The top was then laid out again and
signed off in the same checkout on commit a3373b3, followed by the
project's scripts. The partition's inputs did not change between the two
commits, so its passing run stands.

Results
-------

========================  ==========================  ==========================
Figure                    srr_partition               srr_top
========================  ==========================  ==========================
Verdict                   SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
Commit, layout            5d6db0d, run 009c           a3373b3, run 014e
Setup, hold (ns)          +0.815, +0.092              +0.142, +0.070
Die (um)                  760.32 x 1,459.08           3,584.64 x 1,629.18
Cell area (um2)           310,101                     159,945
DRC, LVS                  0 markers, clean            0 markers, clean
IR drop                   0.56 mV (0.05%)             0.43 mV (0.04%)
Power                     12.8 mW                     53.8 mW with partitions
Lines, branches           99.7%, 99.3%                99.4%, 98.7%
Mutants, control          28 of 30, 19 of 20          29 of 30, 18 of 20
Time of the command       65 min                      77 min
========================  ==========================  ==========================

The partition's layout was rebuilt bit for bit (DEF ``b1335730…``, GDS
``77a66d1b…``), and the top's equals run 014e (DEF ``fd6ee31d…``, GDS
``fcaabe93…``). The top's drc read the partition as clean through the
partition's passing run on the same GDS. The survivors are the partition's
mutants 25, 30 and 97 and the top's 18, 95 and 102 (see the design review,
section "Mutants that change no port").

The project's scripts passed on the same layouts: scan shift and scan
capture of every chain at both levels, the four-state reset check on RTL,
synthesized and final netlists, flat timing (setup +0.731 ns, hold
+0.061 ns) on the final netlists, the clock
report (largest skew 0.467 ns, in shift) and the abstract check. The top's
part and the scripts took 92 minutes.

Against the README before this run, the top's setup slack fell from
+0.980 ns (run 012) to +0.142 ns, on an AXI read path, after the partition
views were corrected, and the top's IR drop fell from 0.77 mV to 0.43 mV.
The partition's branch coverage rose from 98.3% to 99.3% and the top's
lines and branches from 98.8% and 96.6% to 99.4% and 98.7%, with the new
runs. The top's control mutants rose from 17 to 18 of 20.

Not run
-------

- ``make signoff`` as one target on the final commit. The partition's part
  ran on commit 5d6db0d and the top's part and the scripts on a3373b3.
- The command's lock check, which has no lock to compare in a checkout that
  stands alone. ``signoff lock`` in the working checkout passes.
- ``make top-drc-deep`` on the layout of run 014e (see run 013).
