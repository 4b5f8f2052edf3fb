Project checks on the etb-signoff-7 layouts (run own-checks-2)
==============================================================

make own-checks ran on the layouts of runs etb_hist-signoff-6 and etb-signoff-7, and
read those runs' power reports. It was run from a separate checkout of the commit that
follows the flat check's change of reference register, with build/ shared. Every check
passed. A first attempt from the commit before it failed the flat check at SS, with
hold 1.3 ps short on row_in_data[483], because the flat check then counted the port
budgets from a register 33 ps earlier than sign-off does.

::

   PASS flat timing SS func: setup worst 5.3 ps, hold worst 8.8 ps
   PASS power: workload 33.091 mW, idle 4.1% (limit 15%), one_partition 22.7% (limit 40%)
     VDD: etb_hist 0.169% + etb 1.703% = 1.872%
     VSS: etb_hist 0.210% + etb 1.711% = 1.921%
   PASS ir stated: worst rail 1.921% summed at 1.25 times full load with the stated macro draws, limit 3%

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - scan shift, both levels
     - 8 chains of 886 flops, 40 chains of 8,102 flops (longest 645)
     - PASS
   * - four-state, RTL and top netlist
     - no unknown control output in 627 core and 49 APB cycles after reset
     - PASS
   * - flat timing, setup and hold worst, func
     - SS +5.3 and +8.8 ps, TT +136.0 and +10.8 ps, FF +192.8 and +10.1 ps
     - PASS
   * - flat timing, setup and hold worst, shift
     - SS +5,115.1 and +8.8 ps, TT +5,399.3 and +10.8 ps, FF +5,543.6 and +10.1 ps
     - PASS
   * - SLVT share
     - 0.0% of 66,739 cells
     - PASS
   * - power at TT, standard cells, from the testbench's activity
     - full load 33.09 mW, idle 4.1%, one partition 22.7%
     - PASS
   * - drop with the stated macro draws, 1.25 times full load
     - top 1.703% and 1.711%, partition 0.169% and 0.210%, summed 1.872% (VDD) and
       1.921% (VSS)
     - PASS
   * - partition fit
     - 53.0% of the partition's core, channels 6.048 um with no cells
     - PASS

The testbench of that commit ran, not the one with macro fault injection.
