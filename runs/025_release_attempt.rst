025 First release run of 1.2: the top fails its netlist simulation
===================================================================

``make signoff`` ran once, as one target, in a fresh clone of commit
19a1154 with an empty ``build/`` and an empty HOME, at the committed job
count (``SIGNOFF_FULL_JOBS`` 6, layout at 8 threads). It took 70 min 16 s
(4,216 s), against 212 minutes for release 1.1 (run 020)::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL srr_top (not signed off): 29 passed; failed: gatesim; not applicable: lock, frozen, faults, record
    signoff scripts failed: none
    failed steps: signoff-srr_top

Both layouts were rebuilt bit for bit: partition DEF ``9585b93c…`` and GDS
``5fbe0d0e…`` (release 1.1), top DEF ``d8de6a07…`` and GDS ``02e2a5c6…``
(run 023). The partition's rebuilt views equal the committed ones. The
top's figures at sign-off: setup +0.953 ns, hold +0.100 ns, 55.1 mW. This
run signs off neither release; its partition verdict is superseded by the
next run's.

The failure
-----------

The command's netlist simulation runs every bench run on the synthesized
and the final netlist from all ones and from three random starts of its
own. ``reset_edges`` failed on the top's final netlist from random starts 1
and 3, and passed from all ones and from random start 2, and on the
synthesized netlist from all four::

    FAIL  gatesim      23 of 24 items passed, 1090 s
            fail final/test=reset_edges,verilator+rand+reset+1: fails from seed1, seed3: BENCH FAIL, after:
            ERROR cycle 45: read of 0x020 after power-up returns 0x00005f15, expected 0x00000000 under the core-reset rule

From random start 1 the reads of DROPPED_0, DROPPED_1 and SKIPPED_1 to
SKIPPED_3 after power-up returned their start values; every later check of
the run passed, the core status after 131 core resets included.

Cause. ``reset_edges`` asserts both resets before the first clock edge, so
that a flop held in reset carries its start state through the first reset.
The partitions' ``rst_n`` and ``core_status`` are driven by the top's core
reset synchronizer. From a random start its output can start low, and the
assertion of ``rst_n`` then makes no falling edge behind it. The registers
behind clock gates that are closed in reset (the DROPPED and SKIPPED
counters of each partition, FRAMES) then see neither an edge of their reset
nor a clock edge, and keep their start values in the simulation, where the
silicon's asynchronous reset acts on its level. The other runs raise both
resets for a few cycles before asserting them for this reason (bench, task
``start_run``). The bench's own RTL build of this checkout failed in the
same way from Verilator random starts 3, 4 and 8 of 1 to 8 (seven, seven and
four reads after power-up, nothing else), so the failure is the bench's and
not the netlist's.

Fix (commit 3236045, design review row 41). The core status after power-up
is judged from all ones and from the four-state start only, where every
reset net falls; from a random start it is judged after every later core
reset, as in every run, and the run prints that it was not judged. With the
fix ``reset_edges`` passed in Verilator from random starts 1 to 16 and from
all ones, and in the team's simulator from random starts 3 and 4; ``make
bench-reset-cases`` failed each of its cases as it must. The RTL is
unchanged.

Beside the run
--------------

The stricter copy of the kit's antenna deck that ``signoff help closing``
gives for a top with hardened blocks (a driver counts as protection only
from the layer at which it joins, and only a diode over 0.16 um2 protects)
was written to a scratch folder outside the repository and run on the top
GDS ``02e2a5c6…`` with KLayout, one thread, beside this run: 15 minutes, no
marker of any antenna rule. It was not seen to fail on a bad input, so it
stands as a probe, not as a check of the project.
