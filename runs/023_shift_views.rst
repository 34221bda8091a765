023 Shift views and the top laid out with the new shift constraints
===================================================================

The shift constraints of run 021 time the reset pins as tester inputs, and
the flow repairs both modes from the clock tree on, so the top had to be
laid out again. Both levels were rebuilt from the RTL in the main checkout
at commit 1f356e0 (``make gds-srr_top``, eight threads), every
view was then written in both modes at commit 348a801 (``make handoff``), and the hand-off
check, the boundary comparison and flat timing ran on the result at the same
commit. Later commits change no input of these layouts.

Layout
------

The partition came out bit for bit as in release 1.1 (DEF ``9585b93c…``,
GDS ``5fbe0d0e…``). The top changed only by the hold repair of the newly
timed reset removal (DEF ``d8de6a07…``, GDS ``02e2a5c6…``). Both levels
took 355 s from synthesis to GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, final stage of the flow
     - run 018e (release 1.1)
     - run 023
   * - setup, func slow
     - +0.952 ns
     - +0.951 ns
   * - hold, worst of both modes
     - +0.062 ns
     - +0.058 ns
   * - hold, shift fast
     - (reset removal not timed)
     - +0.114 ns
   * - cell area
     - 163,136 um2
     - 163,144 um2
   * - overflow, router markers
     - 0, 0
     - 0, 0

Shift views
-----------

Each level now has a shift view at the slow, typical and fast corners, each
written in a session of its own from the shift constraints with ``scan_en``
free (*Rockrose-SRR integration notes*, section "Timing views by mode"). The
functional views of the partition are unchanged. The hand-off check
compares every view with its level's own timing::

    check_handoff srr_partition: 92 passed, 0 failed
    check_handoff srr_top: 92 passed, 0 failed

``make handoff-check-shift-case`` shortens the setup of ``scan_en`` in the
partition's slow shift view by 0.091 ns, and the check fails on that item
alone. While the shift views were added, the check was found to read the
worst path of the first path group only, not of all groups, which had hidden
a 1.58 ns difference on the top's ``rst_n`` in shift under the old
constraints. It now takes the worst over all groups.

Timing
------

A partial sign-off run of the top (``--only
slack,electrical,sdc,constrained,exceptions,rebuilt``) passed every item::

    figures: period_ns=9.259 setup_slack_ns=0.95278 hold_slack_ns=0.10014 timed_endpoints=10948 exceptions=6

A whole sign-off run of the top on the same layout (commit ba7bbc0, with the
bench of release 1.1, the partition's report of release 1.1, six jobs,
about 106 minutes beside other work) passed 31 checks and failed ``record`` alone,
on the three figures that the new constraints move::

    fail excepted_endpoints: 16, recorded as 3340 (within 0.02)
    fail exceptions: 6, recorded as 8 (within 0.02)
    fail max_delays_ns: 5, recorded as 25 (within 0.5)
    SIGNOFF FAIL srr_top (not signed off): 31 passed; failed: record; not applicable: frozen, faults

The two exceptions and the 20 ns bound that left the shift SDC are these
figures, so they were renewed in ``runs/signoff.csv`` with ``--only
exceptions,constrained,sdc --record``. The DRC, LVS, antenna, power, IR and
every timing check of that run passed on the new top.

``make boundary-timing`` and ``make flat-timing`` on the same layouts::

    boundary_timing: PASS, 240 boundary paths in 4 of 4 scenes, 0 where the top alone times no
        such path or flat timing is tighter by over 0.05 ns
    flat_timing: PASS, worst setup 0.953 ns (func/slow), worst hold 0.090 ns (func/fast)

Flat and the top alone agree within 0.027 ns on every compared path, the
reset recovery and removal included (within 0.019 ns). Flat shift hold is
+0.090 ns at the fast corner, against +0.028 ns on the release 1.1 top with
the new constraints (run 021), since the flow now repairs the reset removal.

Not checked here
----------------

- The full sign-off of the partition was not run on this checkout. Its
  layout and views are those of release 1.1.
- The boundary comparison takes the ten worst paths of each class, check
  and corner at the slow and fast corners only.
