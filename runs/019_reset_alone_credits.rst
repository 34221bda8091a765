019 Reset alone from a random start, and the partition's credits bench
======================================================================

Two tests that release 1.0 did not apply. Four of the twelve sign-off runs
of each level now start from the simulator's random state and reset one
domain alone at its minimum length (``+reset_alone=core`` in ``hazards``
and ``coates``, ``+reset_alone=axi`` in ``axi`` and ``random``), and a
bench of the partition alone (``tb/partition_tb.sv``, run ``credits``)
returns each result credit on its own. What each judges is in the design
review, section "Reset cases" and section "Mutants that change no port".

Results
-------

The sign-off command ran its bench and mutant checks at the partition and
its bench check at the top, each with its own output folder, on the
testbench of these commits with the RTL unchanged::

    signoff run signoff/srr_partition.toml --only bench,mutants
    signoff run signoff/srr_top.toml --only bench

Both passed the checks that were run; the verdict is PARTIAL, since the
rest was not run.

===========================  ======================  ======================
Figure                       Run 017                 This run
===========================  ======================  ======================
Partition mutants, control   28 of 30, 19 of 20      29 of 30, 19 of 20
Partition survivors          25, 30, 98              25, 97
Bench runs, command's time   40.4 s (partition),     26.6 s (partition),
                             45 s (top)              24.5 s (top)
===========================  ======================  ======================

Mutant 30 (``send`` stuck at 1 in the zone tag's logic of ``result_out``)
was caught by ``credits`` with seed 1. The command counts the credits bench,
an extra bench, for mutants and coverage but not at a release, and notes
93.3% (28 of 30) for the design's own bench alone; at a release 30 is
therefore a survivor again. The machine was lighter than in run 017, so the
bench times are not a like-for-like comparison; the four changed runs took
0.3 to 2.8 s each, against 0.7 to 3.0 s before.

With the mutation written into a scratch copy of ``result_out``, all
three seeds of ``credits`` failed in both simulators, on a no-data result
that carried a later zone's pixel and zone, and passed on the RTL. The
``reset_alone`` check of ``ts_ready`` failed on a scratch copy with
``ready_join`` on the AXI reset, from the all-ones start only.

Not run here: coverage, gate-level simulation and the top's mutants, which
the release run covers.
