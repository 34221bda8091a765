010 Port buffers on the inputs into the partitions
==================================================

The top's first whole sign-off run on the layout of run 009e failed one
electrical item::

    FAIL  electrical   18 of 19 items passed, 535 s
            fail port_buffers: 57 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[1], scan_in[2] and 52 more

Since run 007 the inputs that run straight into a partition (timestamps and
the scan inputs of the partitions' chains) had kept no buffer at the top,
because the 10 um north margin held no row. The partition's own port buffer
stands at its pin, but the sign-off command asks for a buffer or pad at the
top's port. Such inputs are the 80 timestamp bits and the scan inputs
that start the partitions' chains; the report names five of the 57 ports
and leaves the rest out. Placement now keeps the buffer of every
input.

- 010a. With a 20 um north margin the global route overflowed by 426
  tracks, all in the north margin above ``u_part1`` and ``u_part2``. The
  margin holds a single row, which the hold buffers fill, so detailed
  placement moved port buffers up to 1,000 um from their pins, into the
  middle channel.
- 010b. A 40 um margin left 4 tracks inside the partitions' south edges,
  where the 130 um strip was full, and 7 spacing markers on Metal4 at two
  south pins of each partition. The partition's abstract merges its wires
  near the edge into one obstruction that reaches 0.7 um into those pins.
- 010c. A 20 um margin with each timestamp port placed straight above its
  partition pin still overflowed by 312 tracks in the margin, for the same
  lack of rows.
- 010d. A 30 um margin (five rows) with the aligned ports left one track
  over the south-east corner of ``u_part1``, on the Metal5 nets that cross
  the partition, and no router marker.
- 010e. 5% of Metal5 held back at the top in place of 15%, since it carries
  the nets over the partitions where no cell pin needs room: no overflow.

======  =============  =====  =====  =====  ========  ======  ========  =========  =====
Run     Level          WNS    TNS    Hold   Overflow  Router  Antennas  Cells um2  Util.
======  =============  =====  =====  =====  ========  ======  ========  =========  =====
010a    srr_top        0.534  0      0.075  426       0       0         158,691    14.5%
010b    srr_top        0.981  0      0.087  4         7       0         -          -
010c    srr_top        0.567  0      0.080  312       0       0         -          -
010d    srr_top        0.984  0      0.079  1         0       0         -          -
010e    srr_top        0.992  0      0.078  0         0       0         158,579    14.5%
======  =============  =====  =====  =====  ========  ======  ========  =========  =====

The partition is that of run 009c. The runs were made in a separate
checkout while the sign-off run of 009e read the main build, and 010e was
then rebuilt in the main build from the committed files.

The spacing markers of run 010b show a weakness that stands: the abstract's
merged obstructions overlap the inner part of some partition pins, so the
top's router can break spacing there when it reaches a pin from inside its
outer half. Run 009b met one such marker on a north pin. Layouts with no
marker were reached, but the abstract itself is not fixed.

Wide Metal5 over the partitions
-------------------------------

The top's sign-off run of run 010e passed every check that ended, electrical
included, but the main DRC rules found four markers::

    back.lyrdb: 'M5.e' x 4   (edge pairs 0.215 um apart at y 189.5 um, over u_part2)

Rule M5.e asks 0.24 um beside Metal5 wider than 0.39 um over a run of 1 um.
The shapes are the Metal5 pads of the via stacks under ``u_part2``'s
TopMetal1 straps (4.61 x 4.04 um in its abstract) and the top's nets that
cross the partition on Metal5. The router keeps only the least spacing,
0.21 um, from a block's obstructions. The top's floorplan now repeats every
Metal5 obstruction of the partitions of 0.39 um or more, 0.03 um larger on
each side (6,036 shapes), so the router keeps 0.24 um from the real shapes.

======  =============  =====  =====  =====  ========  ======  ========  =========  =====
Run     Level          WNS    TNS    Hold   Overflow  Router  Antennas  Cells um2  Util.
======  =============  =====  =====  =====  ========  ======  ========  =========  =====
010f    srr_top        0.930  0      0.075  0         0       0         158,038    14.5%
======  =============  =====  =====  =====  ========  ======  ========  =========  =====

The kit's Metal5 rules (``scripts/top_drc_deep.py --table metaln``) report
the four M5.e markers on the layout of run 010e and none on that of run
010f.
