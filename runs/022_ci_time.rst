022 CI time: the bench builds side by side
==========================================

CI of the release 1.1 commit (f2ffa70), run alone in a clean clone with an
empty HOME, took 3,590 s. The CI log of the release 1.0 code (commit
cb3c7b4, which differs from d615fcf only in documents) gives 2,964 s, with
the top's sign-off running beside it. No log was found for the 43 minutes
that the README gave for release 1.0. The steps of neither run had been
timed, so they were rebuilt from the file times of the 1.1 build folder and
from the sign-off command's own check times in both logs.

Cause
-----

The whole time is that of the top's bench checks. Each level's ``ci-design`` step
builds the testbench three times, for the bench, coverage and mutant
checks, and each build spends nearly all its time on one file: the
testbench's main process, into which Verilator inlines every task. It is
one coroutine of 553,120 lines of C++ at release 1.1, against 513,725 at
release 1.0, and the command compiles it at ``-O1`` on one core. Compiled
alone on a scratch copy it took 1,520 s (1,366 s of CPU, at a load of 6 to
15).

The command books four cores for each build and starts a build or a run
only while a core is free. At the five cores that CI gave it, two builds of
a level started and the third waited for one of them to end, so each level
took two compile times in series. In release 1.1 the mutant build waited at
both levels, and the mutant runs and proofs came after it::

    srr_top  bench build     compile 1,459 s
    srr_top  coverage build  compile 1,726 s
    srr_top  mutant build    waited 1,459 s, compile 1,558 s, then runs and proofs 369 s
    PASS  mutants      2 of 2 items passed, 3480 s

The top's 12 bench runs (27 s of CPU) also waited 259 s after their build
for a free core. In release 1.0 the same limit held (bench 1,380 s,
coverage 2,718 s, mutants 2,834 s at the top). The growth to 1.1 is the
longer compile, about 1,250 s before (from the bench check's own time in
the 1.0 log) and 1,460 to 1,490 s after (from the file times), and the
mutant runs and proofs, which in 1.0 ended 116 s after the coverage check,
falling wholly after the second compile.

The flow, the layout checks and the new timing-comparison case did not
grow the whole. The flow took 186 s, and the 12 steps after the bench
checks (11 that read its layouts, and the lane bench) ran one after another
for 103 s once those had ended.

Fix
---

- ``make ci`` runs four groups side by side: the bench checks of each
  level, the one-lane and lane benches, and the flow followed by every step
  that reads its layouts. The 103 s of layout steps now fall within the
  bench checks.
- The bench checks get 11 cores per level (``CI_DESIGN_JOBS``), so that a
  level's three builds start together and the mutant runs have seven cores
  while the coverage build still compiles.
- The layout and lane groups run at ``nice`` 10, since they end long before
  the bench checks. The flow keeps its eight threads.
- The log prints a line as each step ends and, at the end, each step's log
  with its start and duration and a table of all steps.

No check was dropped or changed: the same 16 steps, the same commands, the
same bench runs and the same draw of mutants. Both runs below gave the
release's figures: mutants 93.3% and 95.0% at the partition by its own
bench, the top's survivors 18, 95 and 102, and lines and branches at 99.7%
in the partition. The partition's ``res_valid`` survivor was numbered 98 in
run 1 and 97 in run 2, as in earlier runs.

Results
-------

Run 1 is commit a03a038 (nine cores per level, no priorities) and run 2
commit 75101ad (eleven cores, the low priority), each a clean clone with an
empty HOME. Neither ran alone: other DRC and timing runs were on the machine,
and the 1-minute load average, read every 30 s, was:

===========  ========  ==============  ====  ====
Run          Whole     Mean            Min   Max
===========  ========  ==============  ====  ====
1.1 alone    3,590 s   not recorded    -     -
Run 1        2,194 s   14.2            8.1   34.3
Run 2        2,321 s   18.8            3.7   29.6
===========  ========  ==============  ====  ====

Steps, as start and duration in seconds from the start of ``make ci`` (the
package step before it took about 5 s). The 1.0 column holds what its log
gives: the last check time of the command at each level and the span after
them.

=========================  ===============  =============  ==========  ==========
Step                       1.0 (cb3c7b4)    1.1 (f2ffa70)  Run 1       Run 2
=========================  ===============  =============  ==========  ==========
ci-design-srr_partition    0, 2,661         0, 3,362       0, 2,122    0, 2,225
ci-design-srr_top          0, 2,834         0, 3,482       0, 2,188    0, 2,316
route                      not in the log   0, 186         0, 388      0, 491
bench-one-lane             not in the log   0, 1,360       0, 1,481    0, 2,179
route-gate-srr_partition   125 s for these  3,482, 0       388, 0      491, 0
equiv-srr_partition        steps together,  3,482, 4       388, 4      491, 14
ci-early-srr_partition     after the bench  3,487, 23      392, 24     505, 69
ci-layout-srr_partition    checks           3,511, 14      416, 11     574, 40
route-gate-srr_top                          3,526, 0       427, 0      614, 0
equiv-srr_top                               3,526, 2       427, 2      614, 6
ci-early-srr_top                            3,528, 14      429, 12     620, 32
ci-layout-srr_top                           3,543, 8       441, 9      652, 18
checks                                      3,552, 8       450, 8      670, 7
check-route-gate-case                       3,560, 0       458, 0      677, 0
timing-agreement-case      not a step       3,561, 1       458, 0      677, 1
bench-lane                                  3,562, 23      1,481, 32   2,179, 45
Whole ``make ci``          about 2,959      3,585          2,188       2,316
=========================  ===============  =============  ==========  ==========

Inside the top's bench checks:

==============================  ================  ========  ========
Top's bench checks              1.1 (f2ffa70)     Run 1     Run 2
==============================  ================  ========  ========
Bench build, compile            1,459 s           1,648 s   1,674 s
Coverage build, compile         1,726 s           1,900 s   2,209 s
Mutant build, wait              1,459 s           none      none
Mutant build, compile           1,558 s           1,595 s   1,670 s
Mutant runs and proofs after    369 s             426 s     502 s
Coverage check ends at          1,866 s           2,062 s   2,315 s
Mutant check ends at            3,480 s           2,186 s   2,272 s
==============================  ================  ========  ========

In both runs the three builds of a level compiled together, and the mutant
runs began once their own build had ended, while the coverage build still
compiled. In run 1, at nine cores, the top's mutant check ended 124 s after
its coverage check; in run 2, at eleven, 43 s before it, so the coverage
build, the longest of the three, sets the whole. Bench runs that are added
lengthen the mutant runs first, which have that margin and seven cores. Each compile was 2 to 28% slower than in release 1.1's run
alone, and with the heavier load run 2 took longer than run 1 although its
mutant runs no longer added to the whole.

Bench in one process per run
----------------------------

The compile of the testbench's main process then set the whole. Verilator
inlines every task into the process that calls it, so the bench's ``main``,
which ran the selected run through one case over 13 run tasks, became one
C++ coroutine of 593,981 lines. Each run now has a process of its own, which
waits for ``main`` to finish its set-up, runs if the plusarg selects it, and
hands back to ``main`` for the end of the run. The loops around the pattern
checks also stay loops in the generated code. Largest generated functions,
in lines of C++:

==========================  ==============  ==============
                            before          after
==========================  ==============  ==============
largest                     main, 593,981   resets, 75,563
next                        axi engine,     frame, 68,446
                            14,441
next                        fork in main,   reset_edges,
                            6,320           62,953
all functions               698,660         487,100
==========================  ==============  ==============

The command's bench check of the top went from 1,988 s (1,892 s of
compile) to 146 s (120 s), and that of the partition from 2,084 s to 140 s,
at ``-j 6`` on a shared machine. Every sign-off run of both levels gives the
same log as before, line for line but for wall times and paths, in both
simulators, and the mutant and coverage figures are those of release 1.1.

With the builds at two minutes, six cores a level (``CI_DESIGN_JOBS``) keep
both levels' bench checks and the flow within the machine. Run 3 is a clean
clone of commit 5229e2e with an empty HOME, beside one sign-off run of the
top at six jobs (1-minute load 15 to 21):

=========================  ==========
Step                       Run 3
=========================  ==========
ci-design-srr_partition    0, 605
ci-design-srr_top          0, 733
route                      0, 623
bench-one-lane             0, 657
bench-lane                 657, 28
eight per-level steps      623 to 688
checks and the two cases   688, 8
Whole ``make ci``          734
Whole ``.ci/run``          741
=========================  ==========

The top's mutant check ends last (731 s); its coverage check took 320 s.

Run 4 is a clean clone of commit 6efae8b with an empty HOME, alone on the
machine. It passed 16 of 16 steps in 664 s (11 min 4 s), against 3,590 s
for release 1.1 alone. The 1-minute load average, read every 30 s during
the run, was 12.2 on average, 1.2 at least and 19.1 at most.

=========================  ==========  ==========
Step                       Run 3       Run 4
=========================  ==========  ==========
ci-design-srr_partition    0, 605      0, 567
ci-design-srr_top          0, 733      0, 657
route                      0, 623      0, 362
bench-one-lane             0, 657      0, 417
bench-lane                 657, 28     417, 46
eight per-level steps      623 to 688  362 to 465
checks and the two cases   688, 8      465, 9
Whole ``make ci``          734         657
Whole ``.ci/run``          741         664
=========================  ==========  ==========

The top's bench checks set the whole, and the flow, at eight threads and a
lower priority, takes about six minutes beside them. While the flow runs,
the two levels' six jobs each and its eight threads book 20 cores of the
15, which is where the load peaks above 15. Fewer jobs for the bench checks
in those first minutes were not tried.

Not changed
-----------

- The flow runs at eight threads and a lower priority beside the bench
  checks, so its time in CI (623 s in run 3, 186 s alone in release 1.1)
  follows the load and never sets the whole.
