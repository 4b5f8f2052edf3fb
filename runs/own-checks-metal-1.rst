Project checks on release 1.4's layout (run own-checks-metal-1)
===============================================================

make own-checks-metal ran every project check on release 1.4's top
(build/etb_metal/10_metal) with release 1.3's partition (build/etb_hist_spare/8_spare and
its views), at both grades, with release 1.4's patched RTL and testbench, after the two
whole sign-off runs of runs/metal-signoff-1.rst. It then ran the spacing check on the
layout after the change and the comparison with release 1.3 (run metal-flat-1). Every check
passed but the spacing rule at the top, so the target ended with an error, in 8 min 21 s. A
first run of the target went alongside the 1.3 GHz whole run and failed the stated-draw drop
at 1.3 GHz only because that run's power report was not written yet.

::

   PASS scan: etb_hist: 8 chains shift 886 flops (886 of the level's own), longest 111; unused spare flops outside the chains: etb_hist 18
   PASS scan: etb: 40 chains shift 8106 flops (4562 of the level's own), longest 647; unused spare flops outside the chains: etb_hist 18, etb 65
   PASS xprop rtl: no unknown control output in 627 core and 49 apb cycles after reset
   PASS xprop netlist: no unknown control output in 627 core and 49 apb cycles after reset
   PASS flat timing 1200 SS func: clk 833 ps, setup worst 43.2 ps, hold worst 32.0 ps
   PASS flat timing 1300 SS func: clk 769 ps, setup worst 4.6 ps, hold worst 32.0 ps
   PASS flat timing 1200/1300 SS shift: clk 10000 ps, setup worst 5276.1 ps, hold worst 18.0 ps
   PASS flat timing 1200 FF func: clk 833 ps, setup worst 204.0 ps, hold worst 12.4 ps
   PASS flat timing 1300 FF func: clk 769 ps, setup worst 172.0 ps, hold worst 12.4 ps
   PASS flat timing 1200/1300 FF shift: clk 10000 ps, setup worst 5647.7 ps, hold worst 2.2 ps
   PASS flat timing 1200 TT func: clk 833 ps, setup worst 150.0 ps, hold worst 21.2 ps
   PASS flat timing 1300 TT func: clk 769 ps, setup worst 118.0 ps, hold worst 21.2 ps
   PASS flat timing 1200/1300 TT shift: clk 10000 ps, setup worst 5518.3 ps, hold worst 8.6 ps
   PASS view timing 1200 1300: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 9 runs of grade, corner and mode
   PASS slvt 1200/1300: overall 10.2% of 67253 cells (etb 7.9%, etb_hist 12.2%), limit 32%; 1249 spare and tie cells apart, 66004 cells, SLVT 10.4%
   PASS power 1200: clk 0.833 ns, workload 34.196 mW, idle 4.1% (limit 15%), one_partition 22.3% (limit 40%)
   PASS power 1300: clk 0.769 ns, workload 37.033 mW, idle 4.1% (limit 15%), one_partition 22.2% (limit 40%)
   PASS ir stated 1200: worst rail 1.770% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS ir stated 1300: worst rail 1.918% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS partition fit partition: utilization 53.2%, target 52% within 3 points
   PASS partition fit top: 4 partitions, widest channel 6.048 um, limit 12 um
   PASS bist gates 1200: all 40 macros pass at clk 0.833 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS bist gates 1300: all 40 macros pass at clk 0.769 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS spare spacing etb_hist: 886 functional registers within 20.0 um of one of 9 whole groups, worst 18.684 um at u_reduce.pair_sum[3][15]$_DFFE_PP_
   FAIL spare spacing etb: 204 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_

The comparison lines are in runs/metal-flat-1.rst.

Beside release 1.3
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.3 (own-checks-spare-1)
     - Release 1.4
   * - Scan
     - 8,103 flops in 40 chains, 68 unused spare flops of the top outside
     - 8,106 flops, chain 35 647 and chain 39 45 flops, 65 unused spare flops outside
   * - Spacing, top
     - 122 of 4,559 registers beyond 20 um (85 in the band, worst 36.23 um; 37 in the
       north strip)
     - 204 of 4,562 (167 in the band, worst 36.88 um; 37 in the north strip); groups 14
       and 25 no longer whole
   * - Spacing, partition
     - 18.68 um
     - 18.68 um, the same layout
   * - SLVT, whole block
     - 10.2% of 67,253 cells, 10.4% of 65,993 design cells
     - 10.2% of 67,253 cells, 10.4% of 66,004 design cells (the eleven used spares count
       as design cells)
   * - Idle and one partition, 1.2 GHz
     - 4.1%, 22.2% of 34.186 mW
     - 4.1%, 22.3% of 34.196 mW
   * - Stated-draw drop, 1.2 and 1.3 GHz
     - 1.770%, 1.918%
     - 1.770%, 1.918%
   * - BIST on the final netlists, clean and one stuck cell in each macro
     - PASS at both grades
     - PASS at both grades
   * - Flat setup, SS, 1.2 and 1.3 GHz (each layout's own port reference)
     - +43.3 ps, +5.3 ps
     - +43.2 ps, +4.6 ps
   * - Flat hold, FF, functional and shift (each layout's own port reference)
     - +11.6 ps, +7.9 ps
     - +12.4 ps, +2.2 ps

The flat timing lines above choose each layout's own reference register for the port
budgets. With release 1.3's reference registers the shift-mode hold at FF reads +5.2 ps on
the same endpoint, apb_rst_n into u_apb.rst_logic_n (run metal-flat-1); sign-off reads it
+9.4 ps.

Bad inputs
----------

make own-check-cases-metal ran each bad input of release 1.4's checks once, in 1 min 59 s,
and every one failed for its reason:

::

   PASS case powerup_gates: FAIL power-up gates: a run failed or gave no window, of 4
   PASS case drc_windows: FAIL drc windows: 21 of 62 windows that hold the nets' wires were drawn by no run: x2 y0, x14 y0, x24 y0, x3 y1, x17 y1, x21 y1, x24 y1, x26 y1, x28 y1, x10 y2, x10 y3, x22 y3, 
   PASS case drc_windows_start: FAIL drc windows: no wire or via of the nets is new against build/etb_spare/9_spare.def
   PASS case mask_list: FAIL mask layers: 10 base layers differ: 1/251 well pin, 3/251 P_SUB pin, 10/0 GCut drawing, 11/0 Active drawing, 16/0 LIG drawing, 17/0 LISD drawing, 18/0 V0 drawing, 88/0 SDT dr
   PASS case metal_design: FAIL build/checks/cases/etb_metal.json differs from designs/etb_spare.json with the patched copies: run make metal-designs
   PASS case bench_core_rst_missing: BENCH ERROR at 57648.300 ns (clk 69206): apb read of 004: expected 00000002 pslverr 0, seen 00000000 pslverr 0
   PASS case bench_core_rst_one_flop: BENCH ERROR at 35508.300 ns (clk 42627): minimum software reset 0: pg0_ready fell at edge 4 after the core's reset was asserted, edge 5 expected
   PASS case bench_core_rst_cleared_early: BENCH ERROR at 20457.647 ns (clk 24559): lane 0 macro of partition 0 enabled while the core is in reset
   PASS case bench_core_rst_held_in_shift: BENCH ERROR at 41265.154 ns (clk 49538): shift mode with CORE_RST set: the lane macros were not cleared once (0 writes to lane 0 of partition 0)
   PASS case bench_core_rst_kept_by_apb_reset: BENCH ERROR at 79.135 ns (clk 95): lane 0 macro of partition 0: ren 0 wen x before clk 95, 0 reads and 0 writes at it

Hand-off
--------

make handoff wrote the top's views from release 1.4's database (build/etb_metal/10_metal:
GDS, netlist, parasitics, the three timing views, each written in a session with its
corner alone, and the functional constraints of both grades and the shift mode's) and the
partition's from release 1.3's, in 15 seconds with the views already built. The top's LEF
equals release 1.3's, and its timing views have the same pins.

That make ran beside the first run of make own-checks-metal. The two refreshed one stamp of
the partition (build/etb_hist/6_finish.sum) at once, so the partition's 6_finish stage ran
again. Its database came out byte-identical (the hash that the 7_eco stamp holds), so
nothing after it was rebuilt, and the stamp was written again by a make run alone. The
figures above come from the second run of make own-checks-metal, which ran alone.
