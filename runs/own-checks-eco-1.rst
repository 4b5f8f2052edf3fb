Project checks on the ECO's layout (run own-checks-eco-1)
=========================================================

make own-checks-eco ran every project check on release 1.2's layout, the ECO's top
(build/etb_eco/8_event) with release 1.1's partition, at both grades, with the patched RTL
and testbench, after the whole sign-off runs etb_eco-signoff-1 and etb_eco_1300-signoff-1,
on the working tree of commit e109c1e. It then ran make check-flat-compare (run
eco-flat-1). Everything passed in 6 min 55 s.

::

   PASS scan: etb_hist: 8 chains shift 886 flops (886 of the level's own), longest 111
   PASS scan: etb: 40 chains shift 8103 flops (4559 of the level's own), longest 645
   PASS xprop rtl: no unknown control output in 627 core and 49 apb cycles after reset
   PASS xprop netlist: no unknown control output in 627 core and 49 apb cycles after reset
   PASS flat timing 1200 SS func: clk 833 ps, setup worst 43.2 ps, hold worst 32.0 ps
   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.7 ps, hold worst 32.0 ps
   PASS flat timing 1200/1300 SS shift: clk 10000 ps, setup worst 5278.2 ps, hold worst 26.6 ps
   PASS flat timing 1200 FF func: clk 833 ps, setup worst 203.7 ps, hold worst 11.6 ps
   PASS flat timing 1300 FF func: clk 769 ps, setup worst 171.7 ps, hold worst 11.6 ps
   PASS flat timing 1200/1300 FF shift: clk 10000 ps, setup worst 5649.7 ps, hold worst 7.9 ps
   PASS flat timing 1200 TT func: clk 833 ps, setup worst 150.4 ps, hold worst 21.2 ps
   PASS flat timing 1300 TT func: clk 769 ps, setup worst 118.4 ps, hold worst 21.2 ps
   PASS flat timing 1200/1300 TT shift: clk 10000 ps, setup worst 5520.4 ps, hold worst 13.6 ps
   PASS view timing 1200 1300: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 9 runs of grade, corner and mode
   PASS slvt 1200/1300: overall 10.4% of 65993 cells (etb 8.0%, etb_hist 12.4%), limit 32%
   PASS power 1200: clk 0.833 ns, workload 34.183 mW, idle 4.1% (limit 15%), one_partition 22.2% (limit 40%)
   PASS power 1300: clk 0.769 ns, workload 37.019 mW, idle 4.1% (limit 15%), one_partition 22.2% (limit 40%)
   PASS ir stated 1200: worst rail 1.770% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS ir stated 1300: worst rail 1.918% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS partition fit partition: utilization 52.9%, target 52% within 3 points
   PASS partition fit top: 4 partitions, widest channel 6.048 um, limit 12 um
   PASS bist gates 1200: all 40 macros pass at clk 0.833 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS bist gates 1300: all 40 macros pass at clk 0.769 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300

Against release 1.1 (run own-checks-4) the scan check finds one flop more, in chain 39
(44 flops, no inversion), and the SLVT count 15 cells more (65,993), all of them RVT.
Flat setup is +43.2 ps at 1.2 GHz (was +43.3 ps) and +5.7 ps at 1.3 GHz, unchanged, and
flat hold at FF is +11.6 ps (was +11.1 ps). Power, the stated-draw drop, the partition fit
and BIST give release 1.1's figures.

The project's check cases (make own-check-cases) were not run again on the ECO's layout.
Their bad inputs are built from release 1.1's layouts and show that each check can fail.
