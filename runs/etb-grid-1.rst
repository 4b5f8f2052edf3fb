etb, power grid for the sign-off drop model (run etb-grid-1)
=============================================================

The top's grid was redesigned so that the sign-off command's own drop check passes at
the locked 2.0%. Each grid was judged at placement with the project's drop script
(make check-ir-estimate), which takes the macros and partitions at the sign-off model's
power and the cells at the power of the last whole run, and by a global route of the
top's clock-tree database. Three designs were laid out in full.

::

   run etb-signoff-5, first grid      drop/VDD 4.4149 %, drop/VSS 4.6209 % (at most 2), 30.9 mV at u_hist3 (260.34, 99.36)
   make check-ir-estimate, design 3   VDD 1.604 % at u_builder.g_stage[3].u_stage.u_ram.u_macro, VSS 1.606 % at u_hist0

Cause
-----

The sign-off command's ir check feeds each supply pin shape of a hardened block at
one node, the node nearest the block's middle row. Each partition's 66.6 mA (46.6 mW
at 0.7 V, its own run's power) therefore enters its 25 M5 pins of each net 43.2 um
above its south edge, and flows there along the pins and through the sparse M6 and M7
straps above them (0.288 um at 5.4 um and 0.544 um at 10.8 um). In the first grid the
worst node of both rails was a partition's middle row. An analysis of that layout with
M5 taken as lossless, which is not kept, put the drop at 1.9% (VDD), so most of it lay
along the pins and in the straps just above them. The project's script now takes such
scales (IR_ESTIMATE_SCALE="M5=0.01").

The top routes signals that do not fit the band over the partitions. In the routed
layout of run etb-signoff-5, about 300 M6 wires crossed the partitions west to east
in their south part, about 1,300 M7 wires crossed the line y = 60 um, 3.8 um above
their south edge, and fewer than 50 crossed their middle row (counted from the run's
DEF by a one-off script).

Designs
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Design
     - Drop at placement, VDD / VSS
     - Outcome
   * - 1: M6 and M7 straps of 0.544 um every 1.28 um over the whole partitions, 0.12 um
       partition pins
     - 1.592% / 1.642%
     - global routing failed with congestion (GRT-0116) at the partitions' south edges
   * - 2: 0.312 um partition pins, M6 every 1.28 um from 10 um below the middle row,
       M7 every 1.92 um over the whole partitions
     - 1.75% / 1.55% (macros only, not the script)
     - routed clean once; after a change of the clock tree, 17 router violations were
       left and extraction stopped on them
   * - 3: design 2 with M7 every 1.28 um only from 30 um above the south edge, about
       the band's pitches below, M7 every 5.4 um over the band's macros, 1.7 um M8 and
       M9
     - 1.604% / 1.606%
     - routed clean, no global-route edge short of free tracks

Design 2's figure comes from an analysis of the floorplan with the macros alone, which
is not kept; the script was not run on it. The global routes for each candidate were
taken on one clock-tree database, so they compare grids on the same placement only.

Fix
---

Design 3 is kept. The partition's M5 pins went from 0.12 to 0.312 um, which took the
partition's own drop from 0.32% to 0.23% (runs etb_hist-signoff-4 and a whole run of
the new partition). The M7 straps of the north part are drawn as pieces of their own
over each partition before pdngen, and the partition's grid joins them to M6 and M8.
Joined by a grid of the existing wires instead, they doubled every M6 to M7 via of the
die, which the router's last check reported as 248,552 cut spacing markers.

Not checked
-----------

The ir figure of the routed layout comes from the whole sign-off run that follows
(see the run table). The script's estimate takes cells it cannot find by name at the
mean cell power of the last run, 49% of the cell power here.
