Release 2.0's first full pass and its closure in the flow (run derivative-flow-1)
================================================================================

make gds-etb_hist_1400 abstract-etb_hist_1400 gds-etb_1400 abstract-etb_1400 builds both
levels of the 1.4 GHz die from derivative/ on 8 threads: the partition reaches GDS in about
15 seconds and the top in about 2 minutes. Both levels were laid out anew at 0.714 ns from
release 1.4's floorplan. The partition's outline and every pin of both levels come from the
released abstracts, and make check-pins-1400 finds both levels equal to them in outline,
edge, layer and every shape, supply pins included (123 and 1,530 pins).

Placement
---------

Spare groups with release 1.3's contents and names are planned over the globally placed
registers at a reach of 16 um, set down as locked two-row blocks on free sites and legalized
with the logic. The partition took 11 groups in one round, the top 41 in two rounds (40,
then 1 for a register that legalization left at 20.1 um); on the final layout, with the grid
of run derivative-grid-1, the top took 40 in one round. Every group stays within 4.54 um
(width plus height). A soft blockage keeps global placement out of the north strip, which
holds no register of the top. The placed top missed by 86 to 122 ps before any timing
repair, on the builder's paths into the list macros, against 5% of the period (36 ps), so
placement now repairs setup on estimated wires with the groups held.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Stage, flow's timer, SS setup / FF hold
     - etb_hist_1400
     - etb_1400
     - release 1.4's top at 0.769 ns
     - Note
   * - 3_place
     - +43.5 / +3.8 ps
     - +52.2 / +3.4 ps
     - -132.5 / +3.5 ps
     - with setup repair
   * - 4_cts
     - +1.3 / +10.2 ps
     - +4.6 / +10.0 ps
     - +3.8 / +10.5 ps
     -
   * - 5_route (global route)
     - +12.6 / +10.8 ps
     - +12.3 / +10.4 ps
     - +22.4 / +10.6 ps
     -
   * - 6_finish (extracted)
     - +9.3 / +9.9 ps
     - -18.6 / +10.0 ps
     - +5.7 / +10.6 ps
     -
   * - 7_eco (extracted)
     - +10.2 / +13.6 ps
     - +8.9 / +10.7 ps
     - +5.7 / +11.1 ps
     - final

The top's first passes
----------------------

The first passes of the top ended 4.5 to 26 ps short at 7_eco. Global route read -178 ps
before its repair (released top: -90 ps) and overflowed on 4,000 to 6,700 gcell edges against
2,033 in release 1.4, in the columns beside the list macros. The router's list of failing
paths (report_failing_paths) gave wire delays of 100 to 200 ps at 1.3 to 3.5 ns/mm, four
to ten times the kit's best, and routes of 110 um between cells 6.7 um apart.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Top, what changed
     - 7_eco setup
     - Overflow
     - Read
   * - first pass, no repair at placement
     - -4.5 ps
     - 5,953
     -
   * - setup repair at placement
     - -7.1 ps
     - 5,561
     - placed timing +40.7 ps
   * - repair may spend more area (-area_per_period 20)
     - -26.1 ps
     - 5,916
     - repair stops where 1% of period costs 14.8% of area
   * - more effort, room for late nets
     - -11.9 ps
     - 4,730
     - hold -16.8 ps at FF after the tree
   * - placement density 0.60, 0.55
     - not run to 7_eco
     - 6,204, 6,747
     - global route -24 and -25 ps
   * - tree buffers up to 100 um apart
     - +8.9 ps
     - 3,535
     - final

Lower density did not lower the overflow, so the crowding was not from packing. The band
held 35,648 cells against 29,551 in release 1.4, and 9,784 of them were hold buffers against
5,896. At the clock tree stage hold repair added 5,553 buffers, twice release 1.4's 2,783.

The clock tree
--------------

The top's tree came out 9 to 18 levels deep, with 290 to 560 ps of insertion delay, where
release 1.4's is 3 to 10 levels and 170 to 458 ps. Along one branch the tree went from the
clk pin to partition 0's clock pin through nine buffers about 30 um apart (305 ps), where
release 1.4's root buffer stands 52 um up the band and reaches the same pin through three
(184 ps). Both scripts ask for buffers at most 25 um apart. Release 1.4's tree could not keep
that and stood its cells up to 101 um apart (CTS-0945), and the 1.4 GHz placement let the
builder keep it.

The tree was built again on one placement in each of these forms (the tree and hold repair
only, 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 46 16 18 20

   * - Tree built on
     - Depth
     - Insertion
     - Hold buffers
   * - 1.4 GHz placement, 25 um
     - 6 to 16
     - 224 to 533 ps
     - 4,693
   * - 1.4 GHz placement, no spare groups
     - 10 to 20
     - 309 to 622 ps
     - not run
   * - 1.4 GHz placement, no soft blockage
     - 8 to 21
     - 274 to 582 ps
     - not run
   * - 1.4 GHz placement, without timing
     - 7 to 17
     - 282 to 599 ps
     - 4,322
   * - release 1.4's placement, 1.4 GHz constraints and views
     - 2 to 9
     - 150 to 447 ps
     - 2,486
   * - 1.4 GHz placement, 60 um
     - 4 to 12
     - 206 to 506 ps
     - 2,799
   * - 1.4 GHz placement, 100 um
     - 2 to 10
     - 139 to 453 ps
     - 2,091

Neither the spare groups nor the strip's blockage made the tree deep. The top's tree now
allows buffers up to 100 um apart (derivative/etb/clock.tcl), as release 1.4's tree stood
them. The ECO stage shortens long clock nets after routing as released (wires over 80 um
are buffered). With it the top closes in the flow, and global route overflows on 3,535 edges.
The partition's tree is unchanged from release 1.3's settings.

Sign-off's first reading
------------------------

signoff run --only on both levels (placement, grid, macros, size, structure, design, equiv,
crossings, slack, electrical, routing, rtl, constrained, exceptions, clocks, sdc), each with its
own --out, passed every check it ran. The partition reads +7.6 ps setup at SS and +13.7 ps
hold at FF, port skew 7.4 ps and clock-pin slew 23.3 ps. The whole runs, with the bench,
coverage, mutants, gate-level simulation, power, drop, DRC and LVS, came later.

.. code-block:: text

   SIGNOFF PARTIAL etb_hist_1400 (not signed off): 16 passed; not run: lock, bench, coverage,
     mutants, gatesim, frozen, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt,
     levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 167 s     (etb_1400)

Not run here: the grid's extra metal for the top's drop, which was studied apart, and the
flow's timing at corners other than SS setup and FF hold.
