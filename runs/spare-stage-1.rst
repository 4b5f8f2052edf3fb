The spare stage on both levels (run spare-stage-1)
===================================================

make spare-etb_hist and make spare-etb place the spare groups on release 1.1's final
partition (build/etb_hist/7_eco) and on release 1.2's ECO top (build/etb_eco/8_event), each
rebuilt by make from committed files, and write build/etb_hist_spare/8_spare and
build/etb_spare/9_spare (database, DEF, netlist, parasitics), then the GDS and the views of
each level. The one-group trial before it is runs/spare-trial-1.rst.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - etb_hist
     - etb
     - Note
   * - groups
     - 9
     - 34
     - the plan estimated about 20 and 24
   * - spare and tie cells added
     - 162
     - 612
     - 18 a group; 1,260 in the block with four partitions, 1.9% of 65,993 cells
   * - tie nets
     - 18
     - 68
     - two a group, at most 19 inputs each
   * - fill cells removed
     - 160
     - 701
     - the rows are filled again after routing
   * - start cells moved
     - 0
     - 0
     -
   * - route passes
     - 1
     - 2
     - the top's first pass left 2 violations, see below
   * - farthest register from a group
     - 18.68 um
     - 36.23 um in the band, 133.54 um in the north strip
     - rule 20 um; the top misses it on 122 registers

The frozen check of the four whole runs agrees: cells_added 162 and 612, nets_rerouted 18
and 68, cells_moved 0 (runs/spare-signoff-1.rst). These counts are the configurations'
goals.

How the groups are placed
-------------------------

The planner takes candidate centres on a 1 um grid where at least the group's 7.56 um of
free row lies within 8 um across and 3 um up or down, and picks by greedy cover at a reach
of 18 um. The stage places each group's cells on the free sites nearest its centre, keeps
the group if its cells lie within 30 um (width plus height) and it brings a new register
within 20 um, and plans again for the registers left out of reach, three rounds at most.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Round
     - etb_hist
     - etb
   * - 1
     - 11 planned, 9 kept (the last two reached no register that the first nine left),
       0 registers left
     - 36 planned, 32 kept, 93 registers left
   * - 2
     -
     - 9 planned, 1 kept, 86 left
   * - 3
     -
     - 10 planned, 1 kept, 85 left

The top's first route pass left a corner-spacing and an end-of-line violation between the
tie net of spare_etb_16_icg0 and a held M2 wire (net9615) at (134.88, 5.22) um; the stage
moved that clock gate to the next free site nearest its group's centre, (123.282, 3.510) um,
and the second pass was clean. The DRC check with the held wires back found nothing at
either level.

Forms of the top's placement that were tried
--------------------------------------------

The partition met the rule in every form. At the top the band's free sites run short
between the list macros and over them, and in the columns of the row-bus stages.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Form
     - Registers beyond 20 um in the band
     - Result
   * - one site of padding each side, any spread, three rounds
     - 72, worst 35.4 um
     - groups spread up to 29 um tall; 2 route violations, no repair yet
   * - the same, a group taken out if its cells spread over 16 um
     - 326, worst 44.1 um
     - 37 groups; most candidates in the band's columns could not hold a compact group
   * - one clear M2 track over each pin instead of two, 16 um and 30 um
     - 334 and 125
     - pin access is not what limits the band
   * - no padding, 30 um, groups kept only where they reach a new register (kept)
     - 85, worst 36.2 um
     - 34 groups, routed clean after the one move
   * - no padding, no spread limit
     - 28
     - groups spread over up to 104 um, which no metal change could use as one group;
       not kept

Within 18 um of the row-bus register at (155.4, 52.5) um the free sites add up to 1.7 um of
row, against the 7.56 um that a group needs. The 37 registers of the north strip
(u_builder.g_stage[0] and [1] write path and u_builder.u_canon write symbol, x 125.7 to
202.1 um, y 145.8 to 147.7 um) lie 86 um and more above the band, and the strip may hold no
group. Both misses stay listed open; the spacing check fails at the top on them (run
own-checks-spare-1).

Not done: groups in the north strip or in the channels, which the specification forbids,
and moving released cells to make room, which the frozen placement forbids.
