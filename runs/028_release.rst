028 Release run 1.3: one make signoff on the release commit
===========================================================

``make signoff`` ran once, as one target, in a fresh clone of commit
cfb852d with an empty ``build/`` and an empty HOME, at the committed job
count (``SIGNOFF_FULL_JOBS`` 6, layout at 8 threads). It builds both levels
from the RTL to GDS, carries ECO 1 into a copy of the routed top
(*Rockrose-SRR ECO 1*), runs the sign-off command on the partition, the
release top and the ECO'd top, each with ``--record`` and followed by the
comparison of the flow's slacks with the command's, and then the project's
scripts on the release levels and on the ECO'd top. ``make handoff`` and
``make handoff-check`` ran in the same checkout beside the last steps of the
target (from the end of the top's sign-off on), with the top's hand-off from
the ECO'd top. Other work ran on the machine at the same time: the
deep-mode DRC of the ECO'd GDS, and bench and mutant runs of the main
checkout, so the times below are not those of a quiet machine.

All three configurations passed, and so did every script::

    SIGNOFF PASS srr_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srr_top: 30 passed; not applicable: lock, frozen, faults, record
    SIGNOFF PASS srr_top_eco1: 31 passed; not applicable: lock, faults, record
    signoff scripts failed: none
    top scripts on /var/cache/rockrose-srr/rel13/build/srr_top_eco1 failed: none
    failed steps: none

    real    169m57.939s

Results
-------

Worst slack of each mode over the slow, typical and fast corners, setup
with recovery and hold with removal (ns):

========================  ====================  ====================  ====================
Figure                    srr_partition         srr_top (1.2)         srr_top_eco1
========================  ====================  ====================  ====================
Verdict                   PASS, 28 passed       PASS, 30 passed       PASS, 31 passed
func setup, hold          +1.395, +0.092        +0.953, +0.100        +0.225, +0.065
shift setup, hold         +22.122, +0.092       +20.092, +0.100       +19.650, +0.114
Synthesized cells         14,967                4,422                 4,607
Cell area (um2)           317,183               163,144               169,015
DRC, LVS                  0 markers, clean      0 markers, clean      0 markers, clean
IR drop                   0.99 mV (0.08%)       0.60 mV (0.05%)       0.60 mV (0.05%)
Power                     13.1 mW               55.1 mW               55.2 mW
Lines, branches           99.7%, 99.7%          99.6%, 99.6%          99.63%, 99.60%
Mutants, control          29 of 30, 19 of 20    29 of 30, 18 of 20    27 of 30, 19 of 20
========================  ====================  ====================  ====================

The ECO'd top's worst setup path at the slow corner is the new saturated
counter's incrementer into its own high bits and the held count. Its
``[frozen]`` figures: 475 cells added, 186 removed (the 186 listed under
``except``), 0 resized, 0 moved, 1,228 nets rerouted, against its own
targets of at most 500 added, 0 moved and at most 1,300 rerouted. The
flow's final slacks lie within 0.05 ns of the command's at every mode and
corner of the ECO'd top but the functional setup at the typical corner
(0.071 ns), as at the release top (0.066 ns).

Layouts: partition DEF ``9585b93c…`` and GDS ``5fbe0d0e…``, release top DEF
``d8de6a07…`` and GDS ``02e2a5c6…``, as in release 1.2; ECO'd top DEF
``e412bea6…`` and GDS ``6b445fe9…``, the same files as the ECO layout 027i of
the main checkout, on which the deep-mode DRC ran.

Mutant survivors of the ECO'd top: 5 (``u_part2.u_ingress.zone_next`` never
reset), 14 (bit 9 of the new saturated count stuck at 0, in the new logic),
19 (the AXI side's core-reset synchronizer output never reset) and control
95 (a lane's ``res_valid`` never reset). A frame with 512 or more saturated
points is needed for survivor 14; the bench after the release fills part
of frame 7 so (commit 2fb07da), and the command's bench check passed on it
in the main checkout.

Project scripts
---------------

On the release levels (``make signoff-scripts``): scan shift and capture
of every chain at both levels (the partition's 4 chains of 2,589 flops,
the top's 20 of 12,012); the four-state reset check on the RTL, the
synthesized and the final netlists; flat timing, setup +0.953 ns (func,
slow) and hold +0.090 ns (func, fast), with the switch of ``scan_en`` at
setup +15.234 ns (slow) and hold +0.069 ns (fast); the clock report,
largest skew 0.293 ns; the boundary comparison, 240 paths in 4 scenes,
none where flat timing is tighter than the top alone by over 0.05 ns; and
the partition abstract's pin reach, cover and wide-metal checks.

On the ECO'd top (``make signoff-scripts-eco1``): scan shift and capture
through all 20 chains with 12,070 flops, the chain of ``scan_in[19]`` now
142 flops long; the four-state reset check on the patched RTL, the
synthesized and the final netlists; flat timing, setup +0.225 ns (func, slow), hold +0.065 ns (func, fast) and
shift setup +19.666 ns, with the switch of ``scan_en`` at setup +12.730 ns
(slow) and hold +0.277 ns (fast); the clock report, largest skew 1.060 ns,
whose 58 new sinks arrive 2.723 to 2.949 ns into the tree at the slow corner
(mean 2.810 ns, against 2.129 ns for the top's own flops); the boundary
comparison, 240 paths in 4 scenes, none where flat timing is tighter than
the top alone by over 0.05 ns; and the floorplan and scan check, 46 items
passed and the 2 pending rows.

The deep-mode DRC of the ECO'd GDS (``make top-drc-deep
TOP_BUILD=build/srr_top_eco1`` in the main checkout, on the same GDS
``6b445fe9…``) ran to completion beside the release run, from 11:30 to
13:44: 512 ``metal1_pin_Offgrid`` markers, all inside the kit's
single-port memory as on the tops before, and nothing else; the
``top_drc_deep`` row of ``signoff/pending`` names it.

Hand-off
--------

``make handoff`` wrote 38 files and a manifest in 18 min 19 s, and ``make
handoff-check`` passed 92 of 92 items at each level in 6 min 27 s; the
top's items were checked on the ECO'd top's views, DEF and netlists.
``make integration-tables`` on that hand-off rewrote the scan-chain and
obstruction tables of the integration notes: the chain of ``scan_in[19]``
is 142 flops long, and Metal2 to Metal4 obstructions follow the new wires.

Differences from release 1.2
----------------------------

- The top's hand-off is the ECO'd top; the partition's and the release
  top's layouts are unchanged, and ``srr_top`` still signs off.
- ``FRAME_FLAGS`` at 0x04C; the ECO'd top has 58 more flops, 8 more clock
  gates and 475 more cells, 186 fewer, and a worst func setup of +0.225 ns
  against +0.953 ns.
- ``make flat-timing`` times the switch of ``scan_en``; ``make signoff``
  adds ``srr_top_eco1`` and ``make signoff-scripts-eco1``.
- CI runs 23 steps in five groups, with the ECO.
