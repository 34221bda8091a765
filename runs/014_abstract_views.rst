014 Partition abstract with clear pins, views per corner, top routed again
=========================================================================

Two faults of the partition's views were found, and the top was routed
again against the corrected ones. The partition's layout is unchanged
(GDS sha256 ``77a66d1b…``, as in run 009c).

Abstract
--------

The abstract writer merges every shape of a layer by growing it and
shrinking it back, and that takes in the inner end of each pin. The top's
router keeps only the least spacing from an obstruction, so it could break
the spacing to a pin's own wire (runs 009b and 010b). The writer's options
give no other result: ``-bloat_occupied_layers`` blocks whole layers, and
with it the Metal5 on which the top crosses the partitions.

``flow/common/abstract_clearance.py`` now edits the written LEF. It cuts the
obstructions back around every pin shape by the spacing that the layer
needs next to wide metal (0.24 um on Metal4, 1.64 um on TopMetal1), and it
grows them by 0.03 um around every piece of the partition's metal wider
than 0.39 um, read from the partition's GDS. The new check
``scripts/check_abstract.py`` reads the LEF, and the GDS for its cover and
wide items:

=====================  ==================================  ========
Item                   Committed abstract before            New
=====================  ==================================  ========
reach (LEF)            FAIL, 188 of 188 pins, 568 pairs     PASS
cover (with GDS)       PASS                                 PASS
wide (with GDS)        FAIL, 4,129 places on Metal5, 406    PASS
                       on Metal4, 776 on Metal1
=====================  ==================================  ========

Its bad cases (``tests/cases/abstract_reach_bad.lef``, and the committed LEF
without its Metal5 obstructions) fail as they must. Each pin's own wire is
left open inside its clearance (80 pieces on Metal4), and the growth around
wide metal ignores the rule's 1 um parallel run, so it is conservative.

Because the abstract now carries the spacing of the wide Metal5 straps, the
top's floorplan no longer repeats them. A top routed that way (4 threads,
old timing views, run 014b) had no router marker and no overflow, and the
sign-off command's drc check alone passed on it in 1,495 s with no marker in
any deck, M5.e included. That run is not the final layout. A first version that grew the merged
obstructions wherever they were wide, with the copy kept, left one track of
overflow (run 014a).

Timing views
------------

The hand-off check (``make handoff-check``) compares each Liberty view with
the level's own timing at that corner. It failed at every corner: the views
read the flow's ``final.spef`` at each corner, which holds the nominal
capacitance and the estimate's cut resistance, about a fifth of the
technology LEF's. Against the layout with each corner's extraction the
partition's slow view gave outputs up to 0.144 ns early and hold checks
0.097 ns short, and its fast view hold checks 0.062 ns short. A top timed
with such views can hide a hold miss at a partition input. Flat timing of
run 012, run outside make with the corner extractions in place of the
flow's, stayed positive (setup +0.815 ns, hold
+0.069 ns at the fast corner), so the signed-off top of run 012 holds.

Each view now reads its own corner's extraction (``parasitics/``, written by
OpenROAD from the DEF, see ``tools/README.rst``). All three partition
Liberty views changed, and the LEF did not.

Top routes
----------

The top was routed at the pinned 8 threads against the new views. The
figures are the flow's own final reports.

==============================  ============  ============  ============  ============
Figure                          run 012       run 014c      run 014d      run 014e
==============================  ============  ============  ============  ============
Setup WNS at global route (ns)  -             +0.816        +0.816        +0.816
Setup WNS after routing (ns)    -             -0.047        -0.415        -0.415
Setup WNS, final (ns)           +0.979        +0.154        +0.360        +0.755
Hold WNS, final (ns)            +0.074        +0.087        +0.062        +0.074
Global-route overflow           0             1             0             0
Router markers                  0             0             0             0
Slew or capacitance misses      0             2             0             0
Cell area (um2)                 157,180       159,854       159,772       159,945
Utilization after repair        14.4%         14.6%         14.6%         14.6%
==============================  ============  ============  ============  ============

Run 014c was one Metal2 track short at the south-east corner of the lower
relabel macro, among its read-data nets, where the router reported free
tracks. Its worst path was an AXI read from ``s_axi_araddr[2]`` into
``s_axi_rdata[1]``, whose nets detoured in detailed routing. The clock gate
of the AXI ``sat_level`` register was 0.29 ns over its slew limit (2.80 ns
against 2.51 ns). Run 014d keeps 60% of Metal2's tracks (adjustment 0.4 in
place of 0.5) and runs ``repair_design`` ahead of the ECO's timing repairs.
The AXI read paths still lose over 1 ns between global and detailed routing,
as in run 009, and the ECO restores them (139 cells added, 370 nets
rerouted). The worst path is the same AXI read, now from
``s_axi_araddr[10]``. The route gate passes.

Run 014d failed the first top sign-off of the release run (run 015): 8
slew and 3 capacitance misses at the slow corner (worst ``_04691_/A``
2.738 ns against 2.507 ns, ``u_part3/sts_skipped[8]`` 309.2 fF against
300 fF) and setup -0.479 ns from ``s_axi_araddr[10]`` to
``s_axi_rdata[1]``, where the flow read +0.360 ns. The ECO had timed the
wires with the platform's cut resistances, a tenth of the technology LEF's
that sign-off reads, and with the nominal capacitance, which sign-off
scales by 1.12 at the slow corner. The AXI read paths hang long wires on
weak cells (a ``sg13g2_buf_1`` input buffer on 0.199 pF, a
``sg13g2_a22oi_1`` on 0.166 pF), so they moved most. Run 014e extracts
again in the ECO with the LEF's cut resistances, repairs slew and
capacitance with a 20% margin and setup with 0.3 ns. The flow then read
setup +0.755 ns and hold +0.074 ns (140 cells added, 396 nets rerouted),
and the sign-off command's slack and electrical checks alone passed with
setup +0.142 ns and hold +0.070 ns.

Run 014e's DEF has sha256 ``fd6ee31d…`` and its GDS ``fcaabe93…``. Runs
014a and 014b were routed at 4 threads while the abstract was being written
and are not reproducible at the pinned count.
