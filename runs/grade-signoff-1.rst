Both grades on the one layout (runs etb_hist-signoff-9, etb_hist_1300-signoff-1, etb-signoff-9, etb_1300-signoff-1, own-checks-4)
==================================================================================================================================

Both levels were implemented again at clk 0.769 ns, with SLVT cells beside RVT and LVT in
synthesis and repair, a place density of 0.65 in the top's band and the row-bus stages near
the band's ends (run etb-route-3). The four whole sign-off runs were made with ``--record``
in the working tree, one at a time, on the layout that the flow of commit 53e7564 builds
(nothing that the layout reads changed up to release commit 2284b24), and all four pass:

::

   SIGNOFF PASS etb_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS etb_hist_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS etb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS etb_1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/clk  0.02819 ns (at most 0.03845), u_rowbus.stage_data[265]$_DFF_P_/CLK at 0.4726, mean 0.4444
   drop/VDD  1.9516 % (at most 2.1), 13.7 mV at u_builder.g_stage[3].u_stage.u_ram.u_macro (288.944, 29.808)
   period/clk  the workload test=workload runs clk at 0.769 ns, and the mode func signs it off at 0.769 ns

An earlier whole run of etb_hist (etb_hist-signoff-8) failed only its record check, since
the partition's setup slack had moved from the release's +30.2 ps to +58.4 ps; run
etb_hist-signoff-9 recorded the new figures. The top's 1.3 GHz run takes the partition's
1.3 GHz run as its report, and the top's 1.2 GHz run the 1.2 GHz one.

Worst paths at 0.769 ns
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Slack
     - Path
   * - etb_1300 setup, SS
     - +12.9 ps
     - pg2_valid to u_hist2/pg_valid, the ingest port through the north strip's buffer
   * - etb_1300 hold, FF
     - +10.2 ps
     - u_builder.u_tblout.beat_next[4] to u_builder.u_tblout.u_ram1.u_macro/addr_in[5]
   * - etb_hist_1300 setup, SS
     - +26.4 ps
     - pg_valid to beat_data[36]
   * - etb_hist_1300 hold, FF
     - +11.4 ps
     - pg_data[14] to beat_data[14]
   * - flat setup, SS
     - +5.7 ps
     - u_builder.u_tans.arrive_index[2] to u_builder.u_tans.item_length[0][3]
   * - flat hold, FF
     - +11.1 ps
     - u_bist.count[4] to u_builder.u_tblout.u_ram1.u_macro/addr_in[4] (own-checks-4)

Limiters named by the design review
-----------------------------------

The first column is the release 1.0 layout read at 0.769 ns (sign-off's slack check of
etb_1300 and etb_hist_1300 on that layout, and the project's flat check on a copy of it);
the second is this layout. Every limiter was closed by the new implementation at 0.769 ns
with SLVT available to synthesis and repair; none needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path at 0.769 ns, SS
     - Release 1.0 layout
     - This layout
     - Check
   * - package-merge state to a staging macro's chip enable (top)
     - -50.0 ps
     - +104.1 ps
     - etb_1300 slack, worst path into any staging ce_in
   * - lane read data to the reduction adder (partition)
     - -33.8 ps
     - +40.3 ps
     - etb_hist_1300 slack
   * - lane's forwarded increment, macro read to macro write data (partition)
     - not read
     - +55.5 ps
     - etb_hist_1300 slack
   * - page ingest into the lanes, through the top's port
     - -7 ps, estimated from +25.2 ps at 0.833 ns
     - +11.2 ps (u_hist2)
     - flat timing, partition port pg_valid
   * - bist_done to the top's BIST unit
     - -31.8 ps
     - +13.0 ps (u_hist3)
     - flat timing, partition port bist_done
   * - bist_run into the partition
     - -30.0 ps
     - +196.5 ps
     - flat timing, partition port bist_run

Project checks (run own-checks-4)
---------------------------------

make own-checks ran every check at both grades on this layout. All passed but the scan
check of the top, which lost chain 35 at its input: repair had driven scan_in[35]'s net
through a CKINVDCx20 and an INVx2, and the check knew only INV and BUF cells as inverters
and buffers, while its shift simulation moved the marker through all 645 flops of the
chain. With the check fixed (commit 3d31585) it passes on all 40 chains of the top and 8
of the partition. make own-check-cases then failed on one bad input: the short period of
the flat-timing case (600 ps) still met setup at FF on this faster layout (+3 ps); at
500 ps the check fails as it must (-96.8 ps), and all 16 bad inputs fail their checks.

::

   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.7 ps, hold worst 32.0 ps
   PASS flat timing 1200 SS func: clk 833 ps, setup worst 43.3 ps, hold worst 32.0 ps
   PASS view timing 1200 1300: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 9 runs of grade, corner and mode
   PASS slvt 1200/1300: overall 10.4% of 65978 cells (etb 8.0%, etb_hist 12.4%), limit 32%
   PASS power 1300: clk 0.769 ns, workload 37.017 mW, idle 4.1% (limit 15%), one_partition 22.2% (limit 40%)
   PASS ir stated 1300: worst rail 1.918% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS bist gates 1300: all 40 macros pass at clk 0.769 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (etb-signoff-7, etb_hist-signoff-6)
     - This layout (etb-signoff-9, etb_hist-signoff-9)
   * - cells at synthesis, top and partition
     - 19,130 and 7,842
     - 19,281 and 7,712
   * - cell area, top and partition
     - 4,042 um2 and 1,081 um2
     - 4,004 um2 and 1,072 um2
   * - SLVT share of the whole
     - 0.0%
     - 10.4%
   * - power, sign-off's model at 1.2 GHz, top and partition
     - 247.6 mW and 46.6 mW
     - 248.4 mW and 46.6 mW
   * - idle against full load
     - 4.1%
     - 4.1%

The whole runs were made in the working tree. make signoff from a clean checkout of the
release commit is recorded in runs/clean-signoff-3.rst.
