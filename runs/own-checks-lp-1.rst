Release 2.1's project checks (run own-checks-lp-1)
==================================================

``make own-checks-lp`` and then ``make own-check-cases-lp`` ran on release 2.1's final
layouts (the partition's ECO stage and the top's recovery stage of run
lowpower-recover-1, commit 1cd7896), after the sign-off runs etb_hist_1400_lp-signoff-2 and
etb_1400_lp-signoff-3, whose reports the stated-draw drop reads. own-checks-lp took
5 min 26 s and the cases 3 min 49 s; both exited 0.

::

   PASS scan: etb_hist: 8 chains shift 886 flops (886 of the level's own), longest 111; unused spare flops outside the chains: etb_hist 22
   PASS scan: etb: 40 chains shift 8106 flops (4562 of the level's own), longest 646; unused spare flops outside the chains: etb_hist 22, etb 82
   PASS xprop rtl: no unknown control output in 627 core and 49 apb cycles after reset
   PASS xprop netlist: no unknown control output in 627 core and 49 apb cycles after reset
     etb: worst setup path from u_builder.build_total[15]$_DFFE_PP_/QN to u_builder.u_tans.remainder[4][7]$_DFF_P_/D
   PASS flat timing 1400 SS func: clk 714 ps, setup worst 9.8 ps, hold worst 35.5 ps
     etb: worst hold path from u_hist2/u_bist.active$_DFFE_PP_/QN to u_hist2/g_lane[3].u_lane.u_regfile.u_macro/ren_in
   PASS flat timing 1400 FF func: clk 714 ps, setup worst 116.3 ps, hold worst 11.7 ps
     etb: worst hold path from apb_rst_n to u_apb.rst_logic_n$_DFF_P_/D
     etb: shift clocks on 8146 of 8316 register clock pins (7988 behind a clock gate), 201 of 286 clock gates pass a clock, 170 clock pins tied to a constant
   PASS flat timing 1400 FF shift: clk 10000 ps, setup worst 5574.4 ps, hold worst 8.4 ps
   PASS flat timing 1400 SS shift: clk 10000 ps, setup worst 5194.5 ps, hold worst 26.2 ps
   PASS flat timing 1400 TT func: clk 714 ps, setup worst 80.8 ps, hold worst 21.0 ps
   PASS flat timing 1400 TT shift: clk 10000 ps, setup worst 5438.4 ps, hold worst 13.0 ps
   PASS view timing 1400: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 6 runs of grade, corner and mode
   PASS slvt 1400: overall 14.5% of 66226 cells (etb 8.9%, etb_hist 19.5%), limit 32%; 1530 spare and tie cells apart, 64696 cells, SLVT 14.9%
   PASS power 1400: clk 0.714 ns, workload 32.258 mW, idle 5.0% (limit 15%), one_partition 21.8% (limit 40%), workload 32.258 mW (limit 37 mW), idle 1.618 mW (limit 1.822 mW), one_partition 7.026 mW (limit 9.062 mW)
   PASS ir stated 1400: worst rail 1.968% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS partition fit partition: utilization 52.9%, target 52% within 3 points
   PASS partition fit top: 4 partitions, widest channel 6.048 um, limit 12 um
   PASS bist gates 1400: all 40 macros pass at clk 0.714 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS spare spacing etb_hist: 886 functional registers within 20.0 um of one of 11 whole groups, worst 16.416 um at pg_ready$_SDFF_PP0_
   PASS spare spacing etb: 4562 functional registers within 20.0 um of one of 41 whole groups, worst 19.224 um at u_builder.g_stage[1].u_stage.write_data[2]$_DFFE_PP_
   PASS strip cells etb: no register and no spare group above 142.56 um, 290 design cells there
   PASS pin comparison etb_hist: 123 pins of build/etb_hist_1400_lp/etb_hist.lef (release 2.1) equal to build/etb_hist_spare/etb_hist.lef (release 1.3) in outline (68.256 x 86.4 um), ...
   PASS pin comparison etb: 1530 pins of build/etb_1400_lp/etb.lef (release 2.1) equal to build/etb_metal/etb.lef (release 1.4) in outline (298.08 x 149.04 um), ...
   PASS compare-rtl-lp: 12 runs
   PASS own checks lp: own-checks check-spare-spacing-1400 strip-cells-1400 check-pins-lp compare-rtl-lp
   PASS case power_lp_bar: FAIL power 1400: workload 40.598 mW, limit 37 mW
   PASS case compare_table_link_bubble:   FAIL cycle 1008 at 719.355 ns: tbl_valid 2.0 1 2.1 0: not free in any cycle
   PASS case equiv etb_hist_lp: Verdict: NOT-EQUIVALENT (exit 1)
   PASS case recover_lp:   batch 1 etb: 974 cells ... undone: SS func setup -1.9 ps (was 9.8); ...

Lines are the log's, in its order but for the flat timing's detail lines, which stand above
the verdict they belong to, and the cut pin lines ("..."). The power check's split is in
runs/lowpower-units-2.rst. The shift-mode check clocks every register clock pin that is not
tied to a constant, 7,988 of them behind a clock gate, and its hold is +8.4 ps at FF
(release 2.0: +8.6 ps). The top's spacing rule now counts 41 whole groups against release
2.0's 40: the planner placed one more group on release 2.1's placement.

Release 2.0's flat timing was run again on release 2.0's layouts, rebuilt on the same
machine from commit fa46704 (make check-flat-timing with release 2.0's check settings, as
make own-checks-1400 gives them, from a make file outside the repository), to name its
limiting paths beside release 2.1's. It gave release 2.0's recorded figures:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Flat figure
     - Release 2.1
     - Release 2.0
   * - setup, SS, functional
     - +9.8 ps, u_builder.build_total[15] to u_builder.u_tans.remainder[4][7]
     - +9.3 ps, u_builder.state[0] to the sort list macro's wd_in[32]
   * - hold, FF, functional
     - +11.7 ps, u_hist2's BIST active flag to lane 3's register file read enable
     - +11.4 ps, u_rowbus.row_out_data[78] to row_out_data[280]'s scan input
   * - hold, SS, functional
     - +35.5 ps, u_rowbus.row_out_data[248] to row_out_data[213]'s scan input
     - +32.0 ps, u_builder.build_total[21] to build_total[26]'s scan input
   * - hold, FF, shift
     - +8.4 ps, apb_rst_n to u_apb.rst_logic_n
     - +8.6 ps, apb_rst_n to u_apb.rst_logic_n
