etb, first whole sign-off (run etb-signoff-1)
=============================================

The top was routed to M7 over the routed partition's views, its GDS merged with
the partition's, and the whole sign-off run taken after etb_hist-signoff-4 had
passed. It failed seven checks:

::

   FAIL  structure    fail unread_input: 33 unread inputs ...: apb_paddr[0], apb_paddr[1], apb_pwdata[10], ...
   FAIL  crossings    fail unlisted/func: 82 crossings with no [[crossing]] entry: u_apb.bist_req (apb_clk)
                        to u_bist.u_request_sync.meta (clk), ...
                      fail other/rst_n: rst_n, apb_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail slew/func/SS: 46 pins over; worst rebuffer253/A 0.5193 ns (at most 0.32),
                        u_hist1/scan_mode 0.4989 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.13996 ns, tbl_ready to u_builder.u_tblout.full[1]$_DFFE_PP_/D;
                        439 of 9875 endpoints miss, by 19.87 ns in all
                      fail hold/shift/SS: -0.020525 ns, rst_n to u_reset.core_stage_n$_DFF_P_/D
   FAIL  clocks       fail port_skew/func/SS/clk: 0.10938 ns (at most 0.04165),
                        u_builder.u_sort.b_addr[4]$_DFFE_PP_/CLK at 0.6723, mean 0.5629; 41 of 1238 port registers over
   FAIL  ir           fail drop/VDD: 4.4153 % (at most 2), 30.9 mV at u_hist3 (260.34, 99.36)
                      fail drop/VSS: 4.6233 % (at most 2), 32.4 mV at u_hist1 (111.54, 99.36)
   ERROR record       runs/signoff.csv has no row for etb
   PASS  levels, lvs, drc, routing, grid, placement, bench, gatesim, equiv, rtl, power, mutants and 11 more

The unread APB inputs (address bits 1 and 0, and write data above bit 0) follow from
the register map, and are listed under ``[[allow]]``. The BIST handshake, the core
reset's status bit and the held fail vectors got ``[[crossing]]`` entries. The
reset pins' entry for shift mode matched nothing, because sign-off searches no
crossing in that mode, and was removed.

The slew misses all lie on scan_en and scan_mode, which the functional constraints
hold constant, so repair left their nets unbuffered across the die. The top's router
settings now have ``repair_design`` buffer them. Shift mode takes rst_n past its
synchronizer to the reset tree's stage, which only the shift constraints time for
hold. The top's layout stages now repair hold in that mode too, with no margin,
since the functional 10 ps padded thousands of scan hops and cost 540 ps of setup in
a trial.

The setup miss starts at tbl_ready. Its 335 ps budget counts from the mean clock
arrival of the port registers (0.598 ns at SS), while the table link's registers are
clocked at 0.531 ns, and hold repair had put eleven buffers (about 280 ps) on the
input's shared path for the registers that are clocked late. The spread of the top's
register clocks, 0.49 to 0.68 ns at SS, is also what fails the port skew check. It
comes from balancing the band's gated branches against the partitions' 265 ps of
internal latency, which the tree builder does only coarsely.

The drop is that of 249 mW on a 0.044 mm2 die (5.6 W/mm2). Each partition draws
46.6 mW in its own run, of which 44.2 mW are the lane macros' Liberty power with the
1.5 mW that the specification states, against the 12 mW that the plan's 1 W/mm2
assumed. The M8 and M9 straps are 1.6 um wide at 5.4 um, and the widest that a 1.0 um
spacing leaves is 1.7 um.

.. list-table::
   :header-rows: 1

   * - Figure, etb-signoff-1
     - SS
     - TT
     - FF
   * - Setup slack, func
     - -140.0 ps
     - passes
     - passes
   * - Hold slack, shift
     - -20.5 ps
     - -19.3 ps
     - -22.5 ps
   * - Port skew, clk
     - 109.4 ps
     - 78.1 ps
     - 61.2 ps
   * - Cells (synthesis), die
     - 19,208 cells, 298.08 x 149.04 um
     -
     -
   * - Power (TT), IR drop
     - 248.7 mW, 4.42 % VDD and 4.62 % VSS
     -
     -
