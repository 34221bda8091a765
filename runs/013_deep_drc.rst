013 Off-grid Metal1 pin markers of the deep-mode DRC
=====================================================

The project's deep-mode DRC (``make top-drc-deep``) found 512
``metal1_pin_Offgrid`` markers on the top of run 010f (run 011), which were
not looked into then. The sign-off command's decks hold no off-grid rules. The
kit's off-grid table ran alone (``--table offgrid``, one part) on the
GDS of run 012 at both levels::

    srr_top:
      metal1_pin_Offgrid       512
    top_drc_deep: FAIL, 512 markers in 1 results databases (.../srr_top/final.gds, deep mode, ...)
    KLayout DRC run for tables 'offgrid' completed in 690.56 seconds

    srr_partition:
    top_drc_deep: PASS, 0 markers in 1 results databases (.../srr_partition/final.gds, deep mode, ...)
    KLayout DRC run for tables 'offgrid' completed in 226.01 seconds

The rule
--------

The off-grid table (3.1 in the kit's deck) takes every polygon layer, pin
layers included, and reports each vertex that is not on the 5 nm drawing
grid (``ongrid`` with a grid of 5 nm, circles left out). The grid is the
technology LEF's manufacturing grid (0.005 um), and the database unit of
the project's GDS is 1 nm. Metal1 pin is layer 8, datatype 2, which carries a pin's
shapes and labels. A box whose corners are 1 nm off the grid gives one
marker per corner.

Diagnosis
---------

The results database puts all 512 markers in one cell,
``RM_IHPSG13_1P_1024x32_c2_bm_bist``, the kit's single-port memory of the
relabel window (``u_relabel.u_window_a.u_macro`` and ``u_window_b.u_macro``).
Deep mode reports them once in the macro's own coordinates: every marker
sits at y = 33.6 or 34.2 um, which are on the grid, and at an x that is 1 nm
off it (256 at +1 nm, 256 at -1 nm).

They come from one shape in the kit's GDS of that memory. Its bit-line
driver cell ``RM_IHPSG13_1P_BLDRV`` carries a ``VDD!`` pin box on 8/2 at
(0.001, 3.900) to (0.601, 4.500) um, while the drawn Metal1 under it (8/0)
starts at x = 0 and every other shape of the memory is on the grid. The
memory places the driver 128 times (through ``RM_IHPSG13_1P_COLCTRL2``),
half of them mirrored (R0 and MY), so the box lies 1 nm right or left of
the grid, and 128 boxes of four corners give the 512 markers. Flat, the two
memories hold 256 such boxes (1,024 corners). Every single-port memory of the kit holds the same
box, and none of its two-port memories does, so the partition's histogram
memories give nothing.

Neither the top cell nor ``srr_partition`` holds a shape of its own on
8/2: the flow draws the top's pins on Metal3, Metal4, Metal5 and TopMetal2.
Every shape of the streamed top GDS was read by cell and layer, and every
instance's placement, with KLayout's Python module:

===========================================================  =======  ===============
Kind of shape                                                Markers  Off-grid shapes
===========================================================  =======  ===============
Kit single-port memory (``RM_IHPSG13_1P_BLDRV``, ``VDD!``)   512      1 (256 flat)
Kit standard cells, fill cells included                      0        0
Partition (``srr_partition``, its pins included)             0        0
Drawn by the flow (pins, power grid, wires, vias)            0        0
Cell placements (all levels)                                 0        0
===========================================================  =======  ===============

To confirm that this box alone gives the markers, the table ran on a copy
of the top GDS (outside the repository) in which only that box was moved
1 nm left, to (0, 3.900) to (0.600, 4.500) um. That copy was only a test of
the diagnosis and was not kept.

==========================================  ====================  =======
Top GDS, off-grid table alone               metal1_pin_Offgrid    Time (s)
==========================================  ====================  =======
Run 012 as streamed                         512                   691
Copy with the memory's pin box on the grid  0                     1,018
==========================================  ====================  =======

Outcome
-------

Nothing that the flow draws is off the grid, so no script changed. The
memory is used as the kit delivers it, and its pin box is left as it is:
only the pin marking is off the grid, not the drawn Metal1 under it. The
512 markers stay, and ``make top-drc-deep`` will fail on them for as long
as the top holds this memory. They are listed in ``signoff/pending``.

Whole deep-mode run
-------------------

The whole run on the top of run 012 (``top_drc_deep.py --parts 3``, one
part less than ``make top-drc-deep`` to stay within three threads beside
the runs above) was given 105 minutes and stopped there (exit 124), so it
gave no verdict. By then every one of the 37 tables of the main rules had
ended, the last after 76 minutes, and their results databases hold 512
markers, all of them the ``metal1_pin_Offgrid`` markers above. The longest
tables were angle (1,245 s), nwell (902 s), offgrid (636 s), nbulay
(622 s) and cont (554 s).

The maximal rule set, which holds the extra rules, ran on one thread for
the whole 105 minutes and logged nothing after its set-up, as in run 011.
The sign-off command ran the same set flat on run 012 in 639 s with no
marker, so the deep-mode run is left with the main rules only, and its
extra rules at the top are not checked by it.
