Project checks on the spare layouts (run own-checks-spare-1)
============================================================

make own-checks-spare ran every project check on release 1.3's layouts, the spare top
(build/etb_spare/9_spare) with the spare partition (build/etb_hist_spare/8_spare and its
views), at both grades, with release 1.2's patched RTL and testbench, after the four whole
sign-off runs of runs/spare-signoff-1.rst. It then ran the spacing check and both timing
comparisons (run spare-flat-1). Every check passed but the spacing rule at the top, so the
target ended with an error, in 8 min 29 s.

::

   PASS scan: etb_hist: 8 chains shift 886 flops (886 of the level's own), longest 111; unused spare flops outside the chains: etb_hist 18
   PASS scan: etb: 40 chains shift 8103 flops (4559 of the level's own), longest 645; unused spare flops outside the chains: etb_hist 18, etb 68
   PASS xprop rtl: no unknown control output in 627 core and 49 apb cycles after reset
   PASS xprop netlist: no unknown control output in 627 core and 49 apb cycles after reset
   PASS flat timing 1200 SS func: clk 833 ps, setup worst 43.3 ps, hold worst 32.0 ps
   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.3 ps, hold worst 32.0 ps
   PASS flat timing 1200/1300 SS shift: clk 10000 ps, setup worst 5278.1 ps, hold worst 26.6 ps
   PASS flat timing 1200 FF func: clk 833 ps, setup worst 204.1 ps, hold worst 11.6 ps
   PASS flat timing 1300 FF func: clk 769 ps, setup worst 172.1 ps, hold worst 11.6 ps
   PASS flat timing 1200/1300 FF shift: clk 10000 ps, setup worst 5649.7 ps, hold worst 7.9 ps
   PASS flat timing 1200 TT func: clk 833 ps, setup worst 149.9 ps, hold worst 21.2 ps
   PASS flat timing 1300 TT func: clk 769 ps, setup worst 117.9 ps, hold worst 21.2 ps
   PASS flat timing 1200/1300 TT shift: clk 10000 ps, setup worst 5520.4 ps, hold worst 13.6 ps
   PASS view timing 1200 1300: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 9 runs of grade, corner and mode
   PASS slvt 1200/1300: overall 10.2% of 67253 cells (etb 7.9%, etb_hist 12.2%), limit 32%; 1260 spare and tie cells apart, 65993 cells, SLVT 10.4%
   PASS power 1200: clk 0.833 ns, workload 34.186 mW, idle 4.1% (limit 15%), one_partition 22.2% (limit 40%)
   PASS power 1300: clk 0.769 ns, workload 37.022 mW, idle 4.1% (limit 15%), one_partition 22.2% (limit 40%)
   PASS ir stated 1200: worst rail 1.770% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS ir stated 1300: worst rail 1.918% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS partition fit partition: utilization 53.2%, target 52% within 3 points
   PASS partition fit top: 4 partitions, widest channel 6.048 um, limit 12 um
   PASS bist gates 1200: all 40 macros pass at clk 0.833 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS bist gates 1300: all 40 macros pass at clk 0.769 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS spare spacing etb_hist: 886 functional registers within 20.0 um of one of 9 whole groups, worst 18.684 um at u_reduce.pair_sum[3][15]$_DFFE_PP_
   FAIL spare spacing etb: 122 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_

The flat-timing and comparison lines that follow are in runs/spare-flat-1.rst.

The spacing check fails at the top as a listed miss: 85 band registers lie up to 36.23 um
from a whole group, where too few free sites remain, and the 37 registers of the north
strip, which may hold no group, up to 133.54 um (runs/spare-stage-1.rst). The partition
meets the rule at 18.68 um.

Against release 1.2 (run own-checks-eco-1) the scan check shifts the same 8,103 flops and
keeps 18 unused spare flops of each partition and 68 of the top outside the chains; the
SLVT check counts the 1,260 spare and tie cells apart (10.2% with them, 10.4% without); the
partition's utilization is 53.2% with its spares and 52.9% without. Flat setup is +43.3 ps
at 1.2 GHz (was +43.2 ps) and +5.3 ps at 1.3 GHz (was +5.7 ps), and flat hold at FF +11.6 ps,
unchanged. Power (idle 4.1%, one partition 22.2%), the stated-draw drop (1.770% and
1.918%) and BIST on the final netlists are as before.

The bad inputs of the spare checks (make own-check-cases-spare) all fail as they must::

   PASS case spare_spacing: FAIL spare spacing etb_hist: 62 registers farther than 20.0 um from a whole group, worst 29.241 um at g_lane[3].u_lane.last_word[26]$_DFFE_PP_
   PASS case spare_used: FAIL spare spacing etb_hist: 63 registers farther than 20.0 um from a whole group, worst 29.241 um at g_lane[3].u_lane.last_word[26]$_DFFE_PP_
   PASS case scan_spare: FAIL scan: etb_hist: 1 problems in 8 chains, first 1 scan flops on no chain, e.g. spare_etb_hist_00_sdfh0
   PASS case slvt_spare: FAIL slvt 1200/1300: SLVT share over 32%: etb 40.0% without spare cells, overall 40.0% without spare cells
   PASS case hist_timing: FAIL partition timing 1300 FF func: clk 500 ps, setup WNS -136.2 ps, hold WNS 0.0 ps

Not run here: the release's own checks on release 1.1's layout and the ECO's (make
own-checks, make own-checks-eco), which run in make signoff (run clean-signoff-5).
