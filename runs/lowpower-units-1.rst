Release 2.0's power by unit and the levers of release 2.1 (runs power-units-1400-1, gate-enables-lp-1, placed-power-1, power-units-lp-1)
=======================================================================================================================================

Release 2.0's full-load power was taken apart by instance with ``make power-units-1400``:
the project's power check on release 2.0's final netlists and parasitics (TT, the window of
the bench's full-load run at 0.714 ns), then every instance's power from the same activity,
summed by unit. Named cells go to their unit by name, and the cells that synthesis and
layout name themselves go to the unit of the nearest register, macro or port that they
drive. The clock tree is apart: every instance whose outputs are all clock pins, as the
power report forms its clock group. The table adds up to the check's figure, 40.598 mW,
and so does each group (registers 12.493, logic 19.196, clock network 8.909 mW).

The enable of every register bank was read with ``make gate-enables-1400`` and
``make gate-enables-lp``: each level's RTL synthesized with a gate wherever synthesis can
put one, the netlists run over the same window, and the low fraction of each gate's
enable read from the recorded activity. The window holds no page end, so the banks that
load only at a page end read 100% low.

Before and after
----------------

Standard-cell power at full load in mW, four partitions summed. Before is release 2.0's
final layout (power-units-1400-1), after is the first full pass of release 2.1 (commit
daeb5a9, power-units-lp-1), both before sign-off's runs.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 38

   * - Unit
     - Release 2.0
     - Release 2.1
     - Change
     - Registers, enable low in the window
   * - partition forwarding
     - 6.902
     - 2.506
     - -4.396
     - 2,080; last_word 1.2% (2.0), 98.5% (2.1)
   * - partition lanes
     - 5.260
     - 4.710
     - -0.550
     - 448; write address and field 0%
   * - partition reduction
     - 1.400
     - 0.656
     - -0.744
     - 524; 100%
   * - partition ingest
     - 1.829
     - 1.767
     - -0.062
     - 340; 0%
   * - partition BIST
     - 0.489
     - 0.427
     - -0.062
     - 88
   * - partition control
     - 0.114
     - 0.517
     - +0.403
     - 64
   * - partition clock tree
     - 6.657
     - 4.533
     - -2.124
     -
   * - top stages
     - 0.244
     - 0.274
     - +0.030
     - 388; 100%
   * - top sort
     - 0.470
     - 0.475
     - +0.005
     - 629; 50 to 98%
   * - top package-merge
     - 0.706
     - 0.698
     - -0.008
     - 567; 14 to 100%
   * - top tANS, canonical code, table output, presence, control
     - 0.499
     - 0.520
     - +0.021
     - 1,821
   * - top BIST, APB, reset
     - 0.051
     - 0.045
     - -0.006
     - 131
   * - top row bus
     - 13.712
     - 13.550
     - -0.162
     - 1,026; behind the RTL's gates
   * - top clock tree
     - 2.252
     - 2.164
     - -0.088
     -
   * - cells named by neither
     - 0.014
     - 0.011
     - -0.003
     -
   * - all
     - 40.598
     - 32.854
     - -7.744
     -

Release 2.0 spent 17% of full load in the lanes' last-word registers, which load every
update word although a lane reads the last word only in the cycle after a byte that hits
the same 64-bit word, one byte in 64 of random data. The row bus, 33.8% then and 41.2%
now, carries 513 bits across the die at 50% toggling through 2 x 513 registers; its
wires, repeaters and the hold buffers in front of its first stage are most of it.

Levers, expected and measured
-----------------------------

The expected savings are sized from the table and the enables alone. They were written
down after the first placement trials of the forwarding lever, not before them. A flop's
clock pin and its share of leaf wire were taken at 1 fJ a cycle and a
gate at 2.5 fJ a cycle; the measured saving is the change of the whole level after the
clock tree (run placed-power-1, ``make placed-power-1400`` and ``make placed-power-lp``:
36.704 mW for release 2.0 against 29.316 mW) and after routing (above).

.. list-table::
   :header-rows: 1
   :widths: 32 14 16 38

   * - Lever
     - Expected
     - Measured
     - Note
   * - last word loads only on a forward hit (RTL patch)
     - 4.1 mW
     - 4.4 mW
     - forwarding row; the registers hold in 98.5% of cycles
   * - gates on the forwarding and reduction banks
     - 2.4 + 0.6 mW
     - 2.1 + 0.7 mW
     - partition clock tree and reduction rows; 38 gates a partition, ICGx3 for 16 bits
   * - gates on the top's banks
     - 0.1 mW
     - -0.25 mW
     - after the tree; left out, since the RTL's unit gates already stop most of these clocks
   * - row bus on the horizontal layer of least capacitance
     - 0.3 mW
     - not routable
     - see runs/lowpower-flow-1.rst; the row-bus row fell by 0.16 mW with the rest
   * - recovery after routing
     - 0.3 mW
     - see the recovery record
     -
   * - all
     - 7.8 mW
     - 7.7 mW
     - at least 3.6 mW needed

The plan named M7 for the row bus. M7 runs north to south in this kit, so a west-east bus
can cross on it only in its turns; M6 is the horizontal layer of least capacitance with
tracks (0.176 fF/um against 0.189 on M4 and 0.185 on M2). On release 2.0's top 25% of the
row bus's 220 mm of wire ran on M4 and M2, so the layer alone was worth about 4% of its
wire, 0.3 mW.

Full-load power of the first full pass is 32.854 mW against the 37.0 mW bar (clock network
6.697, registers 7.786, other logic 18.237, leakage 0.135 mW), idle 1.634 mW (5.0%) and one
partition 7.051 mW (21.5%), from ``make own-checks-lp`` on commit daeb5a9. These rest on
the flow's own extraction of both levels before sign-off's runs.
