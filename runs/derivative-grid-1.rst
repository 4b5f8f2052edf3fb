The top's grid at 1.4 GHz (run derivative-grid-1)
==================================================

Release 1.4's top grid read 1.95% (VDD) at 1.3 GHz, about 2.10% scaled to 1.4 GHz against
the 2.1% share. On release 2.0's first closed top, with release 1.4's grid unchanged,
signoff run --only power,ir (its own --out, with the partition's run at 0.714 ns for the
partition's power) read:

.. code-block:: text

   Net VDD  Percentage drop  : 1.90 %
   Net VSS  Percentage drop  : 2.18 %
   FAIL  ir           1 of 2 items passed, 525 s

The VDD peak stood at staging macro 3 (288.9, 29.8 um), whose M4 pins met only one or two
VDD straps of the band. The VSS peak stood in the rows between the list macros and between
the table macros (x 120 to 140 um, up to 15.2 mV at y 50.8 um), where one VSS strap of each
row fell in a macro's halo and the rails ran up to 5.4 um to the other.

Changes
-------

Each change adds metal only where the map peaked, and M8 and M9, which carry the supply
pins, stay as released, so the abstract's pins stay equal to release 1.4's.

* The band's M5 pairs move 0.9 um east (offset 0.3 to 1.2 um), so that two pairs of each net
  cross the rows between the list and table macros. No metal is added.
* Two more M5 pairs stand over each staging macro. They are drawn as pieces over the
  macro, since M5 straps of a macro grid cut the band's M5 out of the halo, and with it the
  only straps of the two rows above the macro.
* Partition 0's south part gets the dense M7 that its north part has. Its VSS read the
  top's worst drop once the band's peaks were cut, and its VSS bump stands over that part.
  The top's signals hardly use those tracks, since the band's spill crosses partitions 1
  and 2. derivative/lib/grid.tcl lays these straps and then sources the released grid
  script, which cannot name one instance of a macro.

M8 cannot grow: the kit allows M8 2.0 um wide at most, and wide M8 needs 1.0 um spacing, so
the 1.7 um pairs already fill the 5.4 um pitch. M8 at 2.0 um on a 6.0 um pitch helped the
east staging macro (13.93 to 13.26 mV) but raised the partitions' nodes and the VSS peak
between the list macros, and was not taken.

Variants were judged with the project's drop model (the router's analyze_power_grid on the
bump sources, scripts/ir_stated.tcl), driven by cell powers taken from release 1.4's
sign-off run scaled by 14/13 and the partition's power at 1.4 GHz. On release 1.4's own
layout and power that model gives 1.949% and 1.805% against sign-off's 1.952% and 1.807%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed top (7_eco)
     - Released grid
     - Grid with the changes
   * - drop model, VDD
     - 1.954%, staging macro 3
     - 1.691%, partition 2's node
   * - drop model, VSS
     - 2.075%, clock root buffer between the list macros
     - 1.699%, partition 1's node
   * - stated macro draws, VDD / VSS
     - 1.062% / 1.490%
     - 1.195% / 1.226%
   * - global-route overflow, first pass (edges)
     - 3,535
     - 3,319
   * - flow's setup / hold at FF after the ECO stage
     - +8.85 / +10.72 ps
     - +9.33 / +11.37 ps

The stated-draw VDD peak rose, since it moved to the west end of the rows between staging
macro 1 and the merge list, where a rail runs about 5 um to a VDD strap. The worst rail of
that measure still falls, from 1.490% to 1.226%.

The flow's final slack is one sample. Small grid changes swung the ECO stage's result by
tens of ps while the slack before it stayed within -19 to -21 ps: with the band's M5 at an
offset of 2.0 um the stage ended at -39.1 ps, and in one earlier form of the flow its setup
repair inserted about 1,040 buffers after routing, whose incremental route took a 32 um
connection round 330 um.

Sign-off on the changed grid
----------------------------

Run etb_1400-signoff-1 read 1.84% (VDD) and 1.92% (VSS) on the layout with these changes:
within the 2.1% share, but over the aim of 1.9% by 0.02 points on VSS, at the west end of the
band's top rows between staging macro 1 and the merge list (89.4, 50.8 um), where the rails
begin at the macro's halo and run about 5 um to the band's first VSS strap.

A further form was tried in a copy and not taken: an M5 pair 0.4 um outside each side of a
band macro's halo, wherever the band's own pairs stand more than 1 um away (10 pairs; the
router's grid joins them to the rails and to M6). signoff --only power,ir with its own --out
read 1.70% on VSS, but 2.10% on VDD, whose peak moved to a cluster of repair buffers between
the sort list and the first table macro (146.3, 6.8 um), which the new layout's placement
made; and the layout missed setup by 28 ps after its ECO stage (-7.3 ps before it). A
fourth form, with a pair also in the middle of each gap under 15 um between two band
macros' halos (12 pairs in all), missed setup by 43.5 ps already after routing and by 44.3 ps
after the ECO stage: M5 in those gaps takes tracks from the band's most crowded columns. Its
drop was not read. The
peaks follow the placement of repair buffers as much as the grid, so the aim is listed open
in the README with these three readings (released grid, this grid, the halo pairs).
