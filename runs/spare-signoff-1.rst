Sign-off of release 1.3 (runs etb_hist_spare-signoff-1, etb_hist_spare_1300-signoff-1, etb_spare-signoff-1, etb_spare_1300-signoff-1)
=====================================================================================================================================

Each of the four spare configurations passed every check on its first whole run, with
--record, in this order: the partition at 1.2 and 1.3 GHz, then the top at both grades,
which read the spare partition's views and its run at the same grade. Excerpts are in
runs/etb_hist_spare.signoff.txt, etb_hist_spare_1300.signoff.txt, etb_spare.signoff.txt
and etb_spare_1300.signoff.txt.

::

   SIGNOFF PASS etb_hist_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS etb_hist_spare_1300: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS etb_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS etb_spare_1300: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen figures
--------------

Each [frozen] table starts from its level's released final database (build/etb_hist/7_eco.def
and build/etb_eco/8_event.def) and keeps ports, pins, pin_order, outline, placement, logic
and clock_tree, except spare_*.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Configuration
     - cells_moved
     - cells_added (goal)
     - cells_removed
     - nets_rerouted (goal)
     - except used
   * - etb_hist_spare, _1300
     - 0
     - 162 (162)
     - 0
     - 18 (18)
     - 18 logic, 27 clock-tree changes
   * - etb_spare, _1300
     - 0
     - 612 (612)
     - 0
     - 68 (68)
     - 68 logic, 102 clock-tree changes

The goals are the stage's own counts (runs/spare-stage-1.rst): 18 cells and two tie nets
a group, 9 groups in the partition and 34 at the top. The exception covers two spare flops
a group as logic changes and the two flops and the clock gate as clock-tree changes, and
nothing else.

Before and after
----------------

The top is compared with release 1.2's runs and the partition with release 1.1's, from
which each starts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release (run)
     - Release 1.3 (run)
   * - Setup, partition, 1.2 and 1.3 GHz
     - +58.4, +26.4 ps (etb_hist-signoff-9, etb_hist_1300-signoff-1)
     - +58.9, +26.9 ps
   * - Hold, partition, SS and FF
     - +35.2, +11.4 ps
     - +35.2, +12.0 ps
   * - Setup, top, 1.2 and 1.3 GHz
     - +44.8, +12.8 ps (etb_eco-signoff-1, etb_eco_1300-signoff-1)
     - +45.3, +12.9 ps
   * - Hold, top, SS and FF
     - +30.7, +10.2 ps
     - +30.7, +10.2 ps
   * - Port skew, clk, SS
     - 28.16 ps
     - 28.13 ps
   * - Clock-pin slew, TT
     - 28.75 ps
     - 28.75 ps
   * - Drop, top, VDD and VSS, 1.2 GHz
     - 1.80%, 1.67%
     - 1.80%, 1.67%
   * - Drop, top, VDD and VSS, 1.3 GHz
     - 1.95%, 1.81%
     - 1.95%, 1.81%
   * - Drop, partition, VDD and VSS, 1.2 GHz
     - 0.20%, 0.23%
     - 0.20%, 0.23%
   * - Sign-off power, top, 1.2 and 1.3 GHz
     - 248.39, 268.82 mW
     - 248.40, 268.82 mW
   * - Cell area, partition and top
     - 1,071.7, 4,005.3 um2
     - 1,090.9, 4,077.7 um2

The 1.3 GHz top's worst setup path is now u_builder.u_merge_list rd_out[33] to
u_builder.u_pmerge.package_head0[28] at +12.9 ps; release 1.2's was the ingest path from
pg2_valid at +12.8 ps, which the spare layout reads 0.1 ps better.

The electrical check applies no fanout limit ("neither Liberty nor the SDC limits
fanout"), and the tie nets reach no slew or capacitance limit. No constraint was added for
the spares.

The flat comparison with release 1.2 ran before the top's whole runs (runs/spare-flat-1.rst).
The partition's whole runs came first, before the comparison of the partition alone in its
final form; that comparison then passed. The released configurations were run again on
main in the same session: etb_hist, etb_hist_1300 and etb gave SIGNOFF PASS with their
recorded figures; a run of etb_1300 started at the same time was stopped, and the clean
checkout of run clean-signoff-5 runs all ten.
