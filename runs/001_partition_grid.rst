001 Partition power grid over the turned macros
===============================================

The partition turns its four 2P 512 x 32 macros a quarter, so their Metal4
supply bars run east-west beside Metal5. These runs found how the grid
reaches them. They were made on an early netlist of the partition with the
planned outline of 813 x 1,599 um; the grid does not depend on the logic.

First tries
-----------

- Metal5 straps joined to the Metal1 rails, as on an unturned macro, left the
  rails unconnected, since both run east-west and never cross::

    [WARNING PDN-0178] Remaining channel (229.9200, 109.8400) - (583.2000, 1489.1000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

- A macro grid with TopMetal1 straps of its own cut the cell grid's Metal5 and
  TopMetal1 straps back to the macros' edges, so each macro's grid stood
  alone::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 6 block pins.
    [WARNING PSM-9098] Cut off from the main part of net VSS: 4 part(s) with 0 cell and 4 block pins.

- Connecting Metal4 to TopMetal1 in the cell grid itself stopped, because that
  grid has no Metal4 shapes (PDN-0112).

Fix
---

The rails and the Metal5 straps both join TopMetal1, whose straps run on over
the macros. The macro grid adds only the vias from Metal4 to TopMetal1. Most
VDD! bars end 47 um from the pin edge, so the TopMetal1 pitch is stretched
until a VDD strap runs down the middle of that band in both the west and the
east column (52.34 um with the planned outline; the script derives it from the
macros' places). After ``pdngen`` and ``check_power_grid``:

==========================  ================  ====================  =================
Grid                        Own macro straps  Shared, 50.4 um       Shared, derived
==========================  ================  ====================  =================
VDD parts cut off           4                 0                     0
VSS parts cut off           4                 0                     0
Vias not made (PDN-0110)    0                 56, at macro edges    0
VDD strap in every band     no                by chance             yes
==========================  ================  ====================  =================

The grid step also checks that a whole VDD strap lies within each macro's
band. With the straps moved 30 um off the derived offset, it stopped as it
should::

    grid: no VDD strap within the VDD band of u_hist0.u_sram.u_macro (173.685 to 220.73 um)

Not checked here: static IR drop, and whether the 5 um TopMetal1 straps every
52 um leave the partition inside its 2.0% share of the drop.
