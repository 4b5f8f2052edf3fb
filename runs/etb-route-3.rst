etb, routing of the band at 0.769 ns (run etb-route-3)
=====================================================

The first implementation of the top at the 1.3 GHz grade, with SLVT cells in synthesis
and repair, did not route. Global route left overflow over the band's macros, and
detailed routing stopped after eight passes with 1,893 violations (685 end-of-line
keep-outs, 588 shorts, 284 end-of-line spacings, the rest cut and metal spacing).

::

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 13622.
   Error: 5_route.tcl, 33 detailed routing left 1893 violations, listed in build/etb/5_route_drc.rpt

Cause
-----

The staging, list and table macros block M1 to M4 over 42 um of the band's 56 um
height, so across a macro column only M6 runs west to east, with about six free tracks
a 0.57 um routing cell after the grid's straps and the router's 25% reserve. 3,568 of
the 3,850 congested routing cells were horizontal, the worst at x = 80 to 100 um, where
the first row-bus stage's 513 flops filled the 11.5 um column between staging macro 1
and the merge list, beside the builder's logic that packs against the macros at a
place density of 0.75. The row bus's 513 wires cross the whole band in any floorplan;
the stage column and the dense logic beside the macros added the local crowding.

Trials
------

Each trial reran placement, the clock tree and global route with its timing repair,
at 4 threads from the same floorplan or netlist, in a copy of the flow that is not
kept. Overflow is the global router's count after the incremental route that follows
repair; WNS is the flow's slow-corner estimate there.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Trial
     - Overflow
     - Congested cells
     - WNS at global route
     - Detailed route
   * - density 0.75, stages near W/3 and 2W/3 (first run)
     - 13,622
     - 3,850
     - -35.0 ps
     - 1,893 violations
   * - density 0.75 with routability-driven placement
     - 13,622
     - 3,850
     - -35.0 ps
     - not run (no change)
   * - density 0.65
     - 10,133
     - 2,241
     - +25.3 ps
     - not run
   * - density 0.60 with routability-driven placement
     - 10,147
     - 3,592
     - -22.8 ps
     - not run
   * - density 0.60, stages at 0.1 W and 0.9 W
     - 13,544
     - 4,574
     - -2.4 ps
     - not run
   * - density 0.65, stages at 0.1 W and 0.9 W (kept)
     - 10,630
     - 2,063
     - +22.4 ps
     - 0 violations after 9 passes
   * - density 0.70, stages at 0.1 W and 0.9 W
     - 12,259
     - 2,329
     - +10.5 ps
     - not run

The kept setting moves each row-bus stage into the wide free column near its end of the
band (x = 14.8 to 44.8 um and 253.3 to 283.3 um), where no macro edge and little of the
builder's logic stands, and spreads the band's logic at a density of 0.65. Its congestion
moved to the strip under the macros (y = 0 to 8 um) beside the merge list and the second
table buffer, and detailed routing cleared it. The routability flag changed nothing in
this router. The stage move alone was not routed in detail, so its share of the gain is
not separated from the density's.

With the stages near the band's ends the row bus's clock leaves are short: the highest
clock-pin slew at TT fell from 57.9 ps (release 1.0, run etb-signoff-7) to 28.8 ps (runs etb-signoff-9 and etb_1300-signoff-1), on
u_rowbus.stage_data[358].
