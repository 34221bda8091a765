018 Wires timed as sign-off times them, the AXI corner and the output drivers
==============================================================================

Both levels were laid out again after three changes to the shared flow and
one to the top's placement. The partition got new views before the top was
laid out against them, and the sign-off command's timing checks
(``--only slack,electrical``, each with its own output folder) were run on
every layout to compare its slacks with the flow's.

Cause
-----

On the release layout of the top the flow's final report read setup
+0.755 ns where the sign-off command read +0.142 ns, on the AXI read path
from ``s_axi_araddr[3]`` to the ``s_axi_rdata[1]`` register. The stages
timed wires with the platform's cut resistances, a tenth of the technology
LEF's, and with nominal capacitance, where sign-off reads the LEF's cuts and
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one. Read
into the router's timer, the two extractions of that layout give:

=======================================  ===================  ==============
Parasitics of the run 016 top            func, slow setup     func, fast hold
=======================================  ===================  ==============
Flow's final.spef, both corners          +0.718               +0.096
Sign-off's own SPEF of each corner       +0.168               +0.050
Router's extraction, LEF cuts, scaled    -0.007               +0.054
Sign-off command                         +0.142               +0.070
=======================================  ===================  ==============

The router's own extraction with the sign-off settings reads up to 2% more
capacitance than OpenROAD's on the long AXI nets (``_04462_``: 72.5 against
71.4 fF; ``_04559_``: 97.4 against 95.2 fF), which is 0.17 ns on that path.
No extraction option of the router changed it.

The path itself was slow because the placer had drawn the AXI register file
east towards the status sources. The input buffer of ``s_axi_araddr[3]``
stood at the west pin and the decode 900 um away (x = 908 um), so a
``buf_1`` drove 214 fF with a 1.35 ns slew, and the ``s_axi_rdata``
registers (x = 833 um) drove their outputs back across the same strip. At
the time the flow saw +0.755 ns and repaired nothing on it.

Fix
---

- Every stage reads the LEF's cut resistances and the corner's capacitance
  factor: the placement estimates per scene, the routed extractions written
  once per corner with the factor in the SPEF's unit line. The final stage
  has OpenROAD extract each corner from the DEF exactly as sign-off does,
  and reports from those files at the slow, typical and fast corners.
- The top's ECO keeps no extraction and no margin of its own.
- A region steers the AXI register file, and the logic that the AXI inputs
  reach before a register (406 cells), to the west end of the south strip
  for global placement. Kept through the later stages, the region held the
  hold buffers of the AXI outputs out of it, 450 um from their pins (run
  018a), so it is removed after global placement.
- Each output's port buffer is moved onto its pin in placement and again in
  the ECO, and is kept as placed, with its pin net untouched by repair. In
  run 018c the repairs had resized port buffers to ``buf_1`` and put hold
  cells between buffer and pin, up to 62 um away. The Liberty views leave
  that wire's load out of their output arcs, and the last driver's delay
  from it was almost all of each arc's error (its RC delay was under 7 ps).
- The top's west edge holds 108 AXI pins in 138 um, so its output buffers
  stand up to 67 um from their pins. There they are ``buf_8`` (run 018e);
  as ``buf_4`` four arcs still ran 0.011 to 0.012 ns short at the slow
  corner (run 018d).

Results
-------

The flow's final worst slack against the sign-off command's on the same
layout (setup, hold in ns, func mode, slow corner for setup and fast for
hold):

======  =================================  ==============  ==============
Run     Change                             Partition       Top
======  =================================  ==============  ==============
016     release                            +0.817 / +0.091 +0.755 / +0.074
        sign-off                           +0.815 / +0.092 +0.142 / +0.070
018a    sign-off wires, AXI region kept    +1.327 / +0.085 +0.967 / +0.088
        sign-off                           +1.327 / +0.083 +0.969 / +0.086
018b    region for global placement only   (as 018a)       +0.923 / +0.083
        sign-off                                           +0.925 / +0.083
018c    output drivers moved to pins       +1.324 / +0.085 +0.927 / +0.057
        sign-off                           +1.324 / +0.083 +0.927 / +0.107
018d    output buffers kept at their pins  +1.394 / +0.089 +0.951 / +0.069
        sign-off                           +1.395 / +0.092 +0.956 / +0.088
018e    top's output buffers buf_8         (as 018d)       +0.952 / +0.062
        sign-off                                           +0.953 / +0.101
======  =================================  ==============  ==============

Run 018a's top was laid out against the partition views of run 016; the
others against those of the same run's partition.

On the layouts of run 018e, ``scripts/timing_agreement.py`` gives every
mode and corner within 0.05 ns except the top's functional setup at the
typical corner (flow +2.106, sign-off +2.174). Its worst path is the
``ts_ready`` output. The flow reads each mode's constraints once for all
its corners, so the port budget's reference register, the one nearest the
mean clock arrival, is chosen once, where sign-off, one corner a session,
chooses it at each corner (``stored[17]`` of ``u_result_collect``'s
``g_part[1].g_entry[3]`` at the slow corner, ``stored[40]`` at the typical
one, as the stand-alone SDCs of the hand-off show). At the typical corner
the flow's register is clocked earlier, so the flow's figure is the more
pessimistic. The same cause puts the flow's hold on the timestamp inputs
0.013 to 0.021 ns above sign-off's in shift. The flow's output hold at the
top is 0.02 to 0.04 ns below sign-off's, by the 0.05 ns of shared clock
tree that its output hold margin adds. The partition agrees within 0.016 ns
everywhere.

The ten worst setup endpoints of the top at sign-off (all relabel memory
reads into ``u_relabel.u_window_b``) agree with the flow's within 0.004 ns,
and the five that both reports write out in full agree stage by stage
within 5 ps.

The top's AXI read-address paths went from +0.142 ns at sign-off (run 016)
to +3.686 ns (``s_axi_arvalid`` to ``read_status_q``); in the flow they read
+3.39 ns at global route. The worst path into an ``s_axi_rdata`` register is
now a status bit from a partition (``u_part3/sts_skipped[13]``, +2.934 ns).

.. image:: ../doc/images/srr_top_axi_corner_016.png
   :width: 600

.. image:: ../doc/images/srr_top_axi_corner.png
   :width: 600

The south-west corner of the top, 1,400 x 420 um, before (run 016) and
after (run 018e), with the AXI register file's registers highlighted. Both
pictures were drawn by ``flow/common/picture.tcl`` with the window and
highlight of ``make images``, the first from run 016's DEF.

``make handoff-check`` on the views of each layout (the partition's worst
output arc, Liberty minus layout, at the slow corner, and the top's):

======  ==========================  ==========================  ===========
Run     Partition                   Top                         Items
======  ==========================  ==========================  ===========
016     -0.027 ns (48 of 50)        -0.094 ns (47 of 50)        release
018c    -0.016 ns                   -0.063 ns
018d    -0.008 ns, 68 of 68         -0.012 ns, 67 of 68
018e    -0.008 ns, 68 of 68         -0.008 ns, 68 of 68
======  ==========================  ==========================  ===========

The item count grew from 50 to 68 with the checks of the stand-alone SDCs,
which each agree with the flow's SDC within 0.0001 ns at every port.

Utilization rose with the repairs that the scaled capacitance asks for:
the partition from 62.2% to 63.7% after repair (59.6% placed, which the
floorplan check reads), the top from 14.6% to 15.0%.

Not checked here: the sign-off command's other checks, which run in the
release run.
