011 Whole sign-off runs of both levels
======================================

Each level was run whole with ``make signoff-srr_partition`` and
``make signoff-srr_top`` (every check, both modes, slow, typical and fast
corners, ``--record``).

Partition
---------

Layout of run 009c, bench of commit ae1c0fe::

    SIGNOFF PASS srr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from the run: setup +0.815 ns and hold +0.092 ns (worst over the
scenes), 310,101 um2 of cells, die 760.32 x 1,459.08 um, core 758.40 x
1,451.52 um, power 12.82 mW, IR drop 0.56 mV, lines 99.7% and branches
98.3%, mutants 93% (28 of 30) and control 95%, DRC with the kit's main and
extra rules 0 markers. The run's ``rtl`` check notes that 17 of 9,115
compare points rest on 20,000 random cycles; the project's own equivalence
proof of the final netlist is complete. The same layout was rebuilt bit for
bit by the later commits and by a clean clone.

Top
---

Three whole runs were started, and none reached a verdict.

=====  ====================  ====================================================
Run    Layout                Outcome
=====  ====================  ====================================================
1      009e                  electrical failed (port_buffers, 57 ports); stopped
                             in the kit's extra DRC decks after 1 h
2      010e                  every check passed but drc, whose main rules found
                             four M5.e markers; stopped in the extra decks
3      010f                  every check that ended passed; drc: main rules and
                             four of the six extra decks read, one M2.d marker;
                             stopped after 1 h in the two remaining extra decks
=====  ====================  ====================================================

Run 3 passed lock, rebuilt (4 of 4 committed views equal the built ones),
size, design, structure, crossings, equiv, parasitics, electrical, slack
(45 of 45), corners, antenna, placement, clocks, exceptions, constrained,
bench, sdc, grid, rtl, routing, coverage, power, macros, ir, gatesim, lvs and
mutants. The levels, goals and record checks come after drc and were not
reached.

The two extra decks that do not end run the kit's maximal rule set and its
latch-up rules flat on one thread over the whole die with the four
partitions. The command leaves the extra rules out only for a design of
over 10,000 cells, and counts the top's own 6,900 without the partitions,
so ``extra_rules = false`` does not apply to the top and was taken out of
its configuration. Both items are open in ``signoff/pending``.

The marker of run 3::

    extra5.lyrdb: 'M2.d' Min. Metal2 area = 0.144 um2
      polygon (954.855,145.415; 955.065,145.705), inside u_part1

It lies on the via pads of the partition's net ``_01722_`` at local
(164.64, 5.46) um. The streamed top GDS holds the partition's min-area patch
there, (954.86, 145.61) to (955.06, 146.13) um in ``srr_partition``, and the
partition's own run passed M2.d on its whole GDS. The layout that the command
checks at the top (``checked.gds`` of its drc folder) holds no
``srr_partition`` cell but part of the partition's metal, flattened into
the top cell: the via pads are there and the patch is not. The marker is
therefore listed as a limit of the command. The other three partitions show
nothing there. Run 1 had one M2.d marker elsewhere in ``u_part1`` and run 2
none.

Own deep-mode DRC
-----------------

``scripts/top_drc_deep.py`` runs the kit's own DRC runner in deep
(hierarchical) mode, four parts at a time, with the main and extra rules and
without density and antenna rules, and fails on any marker. On the layout
of run 010e it found the four M5.e markers (``--table metaln``), and on run
010f's none. The whole run on run 010f was stopped after 85 minutes: the 37
tables of the main rules had ended, with no marker but 512
``metal1_pin_Offgrid`` markers on the Metal1 pin layer (off-grid checks are
not among the sign-off command's decks, and were not looked into), and the
maximal rule set, which holds the extra rules, had not ended in deep mode
either. The stand-in therefore covers the main rules on the streamed GDS
and not the extra ones.

Own scripts on run 010f
-----------------------

``make signoff-scripts``: scan shift (4 chains of the partition, 20 at the
top, 12,012 flops), the four-state reset check on RTL, synthesized and final
netlists, flat timing (worst setup +0.818 ns func/slow, hold +0.085 ns
func/fast) and the clock report (largest skew 0.481 ns, shift/slow/all) all
pass. Each fails on its bad input (``make signoff-scripts-cases``).
