etb, row-bus stages and the builder's macro clocks (runs etb-place-1 to -6)
============================================================================

The first placements of the top were judged after the clock tree, at the slow corner,
before any routing.

The floorplan puts each row-bus stage into a placement group, but the groups lost
their registers when the scan swap after the floorplan replaced every flip-flop by a
new instance: each group kept only its clock gate. Stage 2's registers then lay near
the west edge, 275 um from their output pins:

::

   u_rowbus.stage_data[79]$_DFF_P_      1.728 43.47
   u_rowbus.row_out_data[79]$_DFF_P_   23.274 52.11
   row_out_data[79] (output)            861.23 1069.30 -226.23 (VIOLATED)

The swap now keeps each flop's group. The groups' regions had also been the 6 um
strip under the band's macros, where 513 registers a stage and their 1,026 wires could
not fit (the first global route had 5,938 gcell edges over capacity there). A 60 um
wide region over the band's whole height then took the room of the builder's logic
around the list macros. Each stage now gets the free column between two macro halos
that lies nearest W/3 and 2W/3 (89.1 to 100.6 um and 197.5 to 209.0 um), over the
band's whole height.

Hanging the builder's eight macros from the nearest free-running leaf after the tree
was built left them 60 to 83 um from that leaf, since most of the band's registers sit
behind unit clock gates, and hold at the list macros missed by 140 ps. The macros
stay on the tree builder's own macro tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after the tree (SS)
     - Hold (SS)
   * - etb-place-3
     - stages over a 60 um wide region, groups empty
     - -299.1 ps
     - -110.5 ps
   * - etb-place-4
     - macros back on the tree builder's macro tree
     - -226.2 ps
     - 1.2 ps
   * - etb-place-5
     - groups kept through the scan swap, 60 um regions
     - -284.7 ps
     - 20.2 ps
   * - etb-place-6
     - each stage in the free column nearest its share of the width
     - -6.7 ps
     - 19.1 ps
