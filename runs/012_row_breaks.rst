012 Row breaks at the top, GDS without dates
============================================

Every whole sign-off run of the top so far stopped in two of the kit's extra
DRC decks, the maximal rule set and the latch-up rules (LU.c, LU.c1), which
the command runs flat on one thread. At the partition they took 11 and
7 minutes; at the top they had not ended after 4 h 40 min (run 008).

Cause
-----

Every cell of the library, fill cells too, carries its tie strips of Activ
along both rails from edge to edge, so abutted cells merge them into one
shape along the whole row. The top's cells take a seventh of its free area
and fill cells the rest, so most rows of the south strip and the middle
channel are single shapes up to 3.58 mm long. Pieces of the south
strip were cut out of the top's checked layout, and the latch-up deck (extra4) and
the maximal deck (extra0) ran on them, one thread each:

=====================================  ============  ============
Piece of the south strip, 140 um high  latch-up (s)  maximal (s)
=====================================  ============  ============
250 um wide                            44            30
500 um wide                            179           49
1,000 um wide                          712           156
1,000 um wide, no fill cells           13            not run
1,000 um wide, a gap every 100 um      70            79
=====================================  ============  ============

The latch-up rules grow with the square of the row's length, and the
maximal set about linearly. Leaving fill out of the empty rows was not
tried: the gaps below keep every row filled between them.

Fix
---

The top's floorplan now places a hard placement blockage of three sites
(1.44 um) through every row every 208 sites (99.84 um), 35 in all. Neither
logic nor fill is placed there, so no run of abutted cells is longer than
99.84 um (measured on the final DEF). The wells of the cells on either side
stand 0.96 um apart, above the 0.62 um that the NWell spacing rule asks.

===========================  =================  =================
Figure                       run 010f           run 012
===========================  =================  =================
Setup WNS (ns)               +0.930             +0.979
Hold WNS (ns)                +0.075             +0.074
Overflow, router markers     0, 0               0, 0
Cell area (um2)              158,038            157,180
Utilization after repair     14.5%              14.4%
Flat setup / hold (ns)       +0.818 / +0.085    +0.818 / +0.094
===========================  =================  =================

``make checks`` and ``make signoff-scripts`` pass on run 012.

GDS dates
---------

A first whole run of the top on run 012 failed lvs with "nothing shows that
this macro is clean" for ``srr_partition``. The command looks for the
partition's own passing run by the content of its GDS, and every stream had
written the current date into the GDS header, so the partition's GDS of
that run no longer matched the one on disk. The stream now leaves the dates
out: two streams of the same database give the same file. The partition's
sign-off was run again on that GDS.

Sign-off
--------

Both levels were run whole again, ``-j 8``, with ``--record``: the
partition on commit 479bd42 (the layout of run 009c, streamed without
dates, and the bench with the zone start in the clear), the top on commit
e5ae45c (run 012). The project's deep-mode DRC (``make top-drc-deep``) was
not run again on run 012::

    SIGNOFF PASS srr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srr_top: 31 passed; not applicable: frozen, faults, record

Lines of the top's run::

    PASS  drc          3 of 3 items passed, 1462 s
            note: black boxes, not checked inside: srr_partition (passed in .../srr_partition/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  slack        45 of 45 items passed, 480 s
    ir    drop/VSS 0.0645 % (at most 1), 0.774 mV
    mutants  all 29 of 30 caught; control 17 of 20 caught

The kit's decks at the top, each on one thread with the other checks
running beside them:

=======  ========================  ========  ========
Deck     Rules                     run 010f  run 012
=======  ========================  ========  ========
extra0   maximal set               > 1 h     639 s
extra1   LU.a                      568 s     571 s
extra2   LU.d                      369 s     235 s
extra3   LU.d1                     292 s     233 s
extra4   LU.c, LU.c1               > 1 h     435 s
extra5   metal area and fill       145 s     150 s
main     front, back, wells        ended     138, 135, 241 s
=======  ========================  ========  ========

No deck gave a marker. The M2.d marker of run 010f inside ``u_part1`` is not
there in run 012, so its row and the extra_rules row were taken out of
``signoff/pending``.

Two things were seen on the way and are noted without a full reading.
In the first top run, which could not show the partition clean, the
checked layout held the whole partition (68.7 MB against 46.5 MB) and four
extra decks were still running after 70 minutes; that run was stopped. The
kit's LU.a deck on the partition's checked layout took 208 s alone and 389 s
for two copies side by side, so it grows about linearly with the number of
partitions.
