017 Bench checks after the release: reset sweeps and pulse lengths
===================================================================

The commits after the release change the testbench and the documents only.
``reset_edges`` now sweeps a core reset, alone and with the AXI reset, over
each cycle of a configuration commit, and the AXI reset and both resets over
each cycle of a core-status read. Every reset pulse of the bench holds its
minimum length in time, and a monitor fails a run with a shorter pulse.

Cause
-----

The design review listed the sweeps as reset cases that no run applied. The
bench's task that applied the AXI reset at its minimum counted its
length from a core falling edge, so a pulse that began in the low phase of
``axi_clk`` lasted 7 core cycles (64.8 ns) against 74 ns. ``reset_min``
had 10 such pulses and ``reset_edges`` 22. The new monitor then found three
core pulses of 7 cycles in the new status sweeps in Verilator only, where a
pulse began in the step in which a cycle ends. Both pulses now wait out
their length in time as well.

Each new check failed once on a written mutation of a copy of the RTL or the
bench, none of them kept. The list is in the design review, section "Reset
cases". The monitor failed ``reset_min`` with the old AXI pulse and
``resets`` with a core pulse one cycle short::

    ERROR cycle 5927: axi_rst_n low for 64.820 ns, under the minimum of 74.072 ns
    ERROR cycle 43303: rst_n low for 64.820 ns, under the minimum of 74.072 ns

Results
-------

The sign-off command ran its design, bench, gate-level, mutant and coverage
checks at both levels on commit 7154e62, with the netlists and layouts of
run 016, each with its own output folder::

    signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants,gatesim -j 7

Both passed every check that was run. The verdict is PARTIAL, since the
other checks were not run::

    SIGNOFF PARTIAL srr_partition (not signed off): 5 passed; not run: lock, size, equiv, rtl, ...
    SIGNOFF PARTIAL srr_top (not signed off): 5 passed; not run: lock, size, equiv, rtl, ...

==========================  ======================  ======================
Figure                      Release run (016)       This run
==========================  ======================  ======================
Partition lines, branches   99.7%, 99.3%            99.7%, 99.3%
Partition mutants, control  28 of 30, 19 of 20      28 of 30, 19 of 20
Top lines, branches         99.4%, 98.7%            99.6%, 99.2%
Top mutants, control        29 of 30, 18 of 20      29 of 30, 18 of 20
Bench runs, command's time  42 s (top)              40 s (partition), 45 s (top)
Time of the checks          (in the full runs)      89 min, both levels side by side
==========================  ======================  ======================

The status sweeps reach the branch of ``axi_regs`` that answers a STATUS
read while the core reset is seen, which no run reached before. The same
branch for another core register, which answers 0, is still not reached. The survivors are
the same kinds as in the release run: the partition's 25, 30 and 98 (lane
1's ``res_valid`` without its reset, 97 in the release run's draw) and the
top's 18, 95 and 102. The sweeps cannot catch them, for the reason given in
the design review, section "Mutants that change no port".

CI passed all 15 steps on the same commit in a clean clone with an empty
HOME, in 67 min 50 s, beside these checks on the same machine.

``make bench`` passed all 13 runs in both simulators. ``reset_edges`` runs
126,944 cycles in place of 58,515, about 5 s more in Verilator. No sweep
found a difference from the specification.

Not run
-------

- The rest of the sign-off on these commits, power among them, whose
  activity comes from a bench run. It stands on run 016.
