Project checks on the etb-signoff-5 layouts (run own-checks-1)
==============================================================

make own-checks ran on the layouts of runs etb_hist-signoff-4 and etb-signoff-5, and
read those runs' power reports. Every check passed but the drop with the stated macro
draw, which failed on a fault of the check itself:

::

   FAIL ir stated: at 1.25 times full load with the stated macro draws: etb VSS 2.124% over its share of 2%

The specification splits the drop at the workload's full load, 2.0% at the top and 0.4%
in the partition, which sum to the 2.4% that becomes 3% at 1.25 times full load. The
check scaled the power by 1.25 but held each level to its unscaled share. It now scales
the shares alike (2.5% and 0.5%), and the summed limit of 3% is unchanged. Its bad
inputs (a partition with every cell at three times its power, and a missing power
report) still fail it.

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
   * - flat timing, SS func
     - setup +4.2 ps, hold +5.4 ps (FF func +200.7 and +5.7 ps)
     - PASS in all six corner and mode pairs
   * - SLVT share
     - 0.0% of 65,047 cells
     - PASS
   * - power, TT, standard cells
     - full load 32.945 mW, idle 3.7%, one partition 22.2%
     - PASS
   * - drop at 1.25 times full load, stated draw
     - VDD 0.266% + 1.788% = 2.054%, VSS 0.300% + 2.124% = 2.424%
     - FAIL before the fix, PASS after it
   * - partition utilization and channels
     - 53.1% of the core, 6.048 um
     - PASS
