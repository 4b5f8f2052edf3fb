Release 2.1's final power by unit (run power-units-lp-2)
========================================================

``make power-units-lp`` on release 2.1's final layouts: the partition's ECO stage and the
top's recovery stage (commit 1cd7896's scripts, the layouts of run lowpower-recover-1),
the project's power check at TT over the window of the bench's full-load run at 0.714 ns,
then every instance's power from the same activity, summed by unit as in
runs/lowpower-units-1.rst. The table adds up to the check's figure, 32.258 mW. The power
check of run own-checks-lp-1 gave the same figures.

Full load, idle and one partition
---------------------------------

Standard-cell power in mW at TT; shares of each run's total.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Total
     - Clock network
     - Registers
     - Other logic
     - Leakage
   * - full load, release 2.0
     - 40.598
     - 8.908
     - 12.487
     - 19.092
     - 0.110
   * - full load, release 2.1
     - 32.258 (bar 37.0)
     - 6.695 (20.8%)
     - 7.785 (24.1%)
     - 17.658 (54.7%)
     - 0.119 (0.4%)
   * - idle, release 2.0
     - 1.822 (4.5%)
     - 82.7%
     - 10.5%
     - 0%
     - 6.9%
   * - idle, release 2.1
     - 1.618 (5.0%; bar 1.822 and 15%)
     - 1.288 (79.6%)
     - 0.191 (11.8%)
     - 0.000
     - 0.139 (8.6%)
   * - one partition, release 2.0
     - 9.062 (22.3%)
     -
     -
     -
     -
   * - one partition, release 2.1
     - 7.026 (21.8%; bar 9.062 and 40%)
     - 2.876 (40.9%)
     - 1.922 (27.4%)
     - 2.113 (30.1%)
     - 0.116 (1.6%)

Full load is 8.340 mW (20.5%) under release 2.0's and 4.742 mW under the bar. Leakage
rose by 9 uW against release 2.0 (SLVT 14.5% of cells against 12.7%), after the recovery
had taken it from 0.135 to 0.119 mW.

By unit
-------

Full load in mW, four partitions summed: release 2.0 (power-units-1400-1), the first full
pass (power-units-lp-1, commit daeb5a9) and the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Release 2.0
     - First pass
     - Release 2.1
     - Change
   * - partition forwarding
     - 6.902
     - 2.506
     - 2.506
     - -4.396
   * - partition lanes
     - 5.260
     - 4.710
     - 4.710
     - -0.550
   * - partition reduction
     - 1.400
     - 0.656
     - 0.656
     - -0.744
   * - partition ingest
     - 1.829
     - 1.767
     - 1.767
     - -0.062
   * - partition BIST
     - 0.489
     - 0.427
     - 0.427
     - -0.062
   * - partition control
     - 0.114
     - 0.517
     - 0.517
     - +0.403
   * - partition clock tree
     - 6.657
     - 4.533
     - 4.533
     - -2.124
   * - top stages
     - 0.244
     - 0.274
     - 0.268
     - +0.024
   * - top sort
     - 0.470
     - 0.475
     - 0.468
     - -0.002
   * - top package-merge
     - 0.706
     - 0.698
     - 0.693
     - -0.013
   * - top tANS, canonical code, table output, presence, control
     - 0.499
     - 0.520
     - 0.500
     - +0.001
   * - top BIST, APB, reset
     - 0.051
     - 0.045
     - 0.045
     - -0.006
   * - top row bus
     - 13.712
     - 13.550
     - 12.993
     - -0.719
   * - top clock tree
     - 2.252
     - 2.164
     - 2.162
     - -0.090
   * - cells named by neither
     - 0.014
     - 0.011
     - 0.011
     - -0.003
   * - all
     - 40.598
     - 32.854
     - 32.258
     - -8.340

The partition is the first pass's layout; the top's rows moved by its ECO's row-bus sizing
(32.854 to 32.565 mW) and by the recovery stage (32.565 to
32.258 mW, run lowpower-recover-1). The row bus is 40.3% of full load.

Levers, expected and measured
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Lever
     - Expected
     - Measured
     - Note
   * - last word loads only on a forward hit (RTL patch)
     - 4.1 mW
     - 4.4 mW
     - forwarding row
   * - gates on the partition's forwarding and reduction banks
     - 3.0 mW
     - 2.8 mW
     - partition clock tree and reduction rows
   * - gates on the top's banks
     - 0.1 mW
     - -0.25 mW, left out
     - runs/lowpower-flow-1.rst
   * - row bus on the horizontal layer of least capacitance
     - 0.3 mW
     - not routable
     - runs/lowpower-flow-1.rst
   * - row-bus repeaters and hold buffers sized down in the ECO
     - none written
     - 0.29 mW
     - a change made for the drop (runs/lowpower-signoff-1.rst)
   * - recovery after routing
     - 0.3 mW
     - 0.31 mW
     - run lowpower-recover-1
   * - all
     - 7.8 mW
     - 8.3 mW
     - at least 3.6 mW needed
