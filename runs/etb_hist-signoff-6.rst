etb_hist, whole sign-off with the wider supply pins (runs etb_hist-signoff-5 and -6)
====================================================================================

The partition's M5 straps, which are also its supply pins, went from 0.12 to 0.312 um
at the same 2.7 um pitch, so that the top's drop model, which draws each pin's current
along the strap to the partition's middle row, finds 2.6 times the conductance there
(run etb-grid-1). The partition was rebuilt from its floorplan. Run etb_hist-signoff-5
passed every check; run etb_hist-signoff-6 was the same layout with ``--record``,
which wrote the partition's row of runs/signoff.csv.

::

   SIGNOFF PASS etb_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack  setup/func/SS 0.030203 ns, g_lane[1].u_lane.u_regfile.u_macro/rdata_out[17] to u_reduce.pair_sum[0][15]$_DFFE_PP_/D
   ir     drop/VDD 0.19914 % (at most 0.4), 1.39 mV at g_lane[0].u_lane.u_regfile.u_macro (6.76, 62.784)
          drop/VSS 0.23171 % (at most 0.4), 1.62 mV at g_lane[3].u_lane.u_regfile.u_macro (61.496, 62.784)
   clocks port_skew/func/SS/clk 0.0063916 ns (at most 0.04165); slew/func/TT 23.798 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - Figure
     - etb_hist-signoff-4, 0.12 um pins
     - etb_hist-signoff-6, 0.312 um pins
   * - setup, func, SS
     - +26.6 ps
     - +30.2 ps
   * - hold, func, FF
     - +13.7 ps
     - +13.75 ps
   * - drop, VDD and VSS
     - 0.32% and 0.32%
     - 0.20% and 0.23%
   * - power at TT, the partition's workload
     - 46.64 mW
     - 46.65 mW
   * - cell area
     - 1,081.4 um2
     - 1,080.6 um2
   * - signal wire
     - 49,037 um
     - 49,446 um

Both runs were made from a separate checkout of the commit, with build/ shared, since
the working tree then held testbench changes that were not yet committed. The
testbench of that commit ran, not the one with fault injection.
