Release 2.0 signed off, with the project's checks (runs etb_hist_1400-signoff-1, etb_1400-signoff-1 and own-checks-1400-1)
==========================================================================================================================

The first whole runs of both configurations of the 1.4 GHz die, each with --record, one
after the other on the layouts of commit b6be98f (the top's grid of run
derivative-grid-1): the partition in 10 min 16 s, the top in 13 min 14 s. Both signed off.
Excerpts are in runs/etb_hist_1400.signoff.txt and runs/etb_1400.signoff.txt.

::

   SIGNOFF PASS etb_hist_1400: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS etb_1400: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack pass setup/func/SS: 0.012857 ns (at least 0), u_builder.build_total[1]$_DFFE_PP_/QN to u_builder.u_tans.remainder[8][1]$_DFF_P_/D
   slack pass hold/func/FF: 0.009903 ns (at least 0), u_rowbus.row_out_data[78]$_DFF_P_/QN to u_rowbus.row_out_data[280]$_DFF_P_/SI
   clocks pass port_skew/func/SS/clk: 0.01231 ns (at most 0.0357), u_rowbus.row_out_valid$_DFF_P_/CLK at 0.4148, mean 0.4271; 0 of 1237 port registers over
   ir pass drop/VDD: 1.8419 % (at most 2.1), 12.9 mV at load_slew11544 (150.606, 52.65)
   ir pass drop/VSS: 1.9193 % (at most 2.1), 13.4 mV at rebuffer6515 (89.424, 50.76)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, sign-off
     - etb_hist_1400
     - etb_1400
   * - setup, SS, func
     - +7.6 ps
     - +12.9 ps
   * - hold, FF, func and shift
     - +13.7 ps
     - +9.9 ps
   * - port skew at SS, clk
     - 7.4 ps
     - 12.3 ps of 35.7 ps, 1,237 port registers
   * - clock-pin slew at TT
     - 23.3 ps
     - 47.0 ps of 60 ps
   * - static drop, VDD / VSS
     - 0.23% / 0.27% of 0.3%
     - 1.84% / 1.92% of 2.1%
   * - power with macros, workload
     - 54.3 mW
     - 289.6 mW
   * - coverage, lines / branches
     - 99.77% / 99.83%
     - 99.77% / 99.83%
   * - mutants, all / control
     - 100% / 100%
     - 96.7% / 100%
   * - DRC, judged rules; LVS
     - 0; clean
     - 0; clean
   * - table interval
     - 7,383 cycles
     - 7,383 cycles (5.27 us)

The surviving mutant of the top is the one of every earlier release, in rtl/etb_stage.sv,
which the project's proof (make proofs, scripts/stage_mutant.sby, run in CI) shows cannot
change an output. The drc check ran on 90 of the top's 450
windows, as in every earlier whole run.

The top's drop is under its 2.1% share on both nets, but VSS misses the plan's aim of 1.9%
by 0.02 points. Its worst point is the west end of the band's top rows between staging
macro 1 and the merge list (89.4, 50.8 um), where the rails still run about 5 um to a VSS
strap, as run derivative-grid-1 foresaw for VDD.

No RTL patch was needed: both levels met 0.714 ns with release 1.4's RTL. The paths that the
specification named as limiters read, in the flow's timing at SS on the final layouts (each
level alone, on its timing views):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Estimate
     - Release 2.0
   * - tANS unit, arrive_index to item_length, top
     - about -50 ps
     - +12.3 ps
   * - merge list's read data to a package-merge head register, top
     - about -42 ps
     - +15.6 ps
   * - into the top's BIST unit (bist_done among its inputs), top
     - about -42 ps
     - +13.9 ps
   * - pgN_valid through the north strip to the partition's pin, top
     - about -16 ps
     - +19.5 ps
   * - lane read data to the reduction tree, partition
     - about -15 ps
     - +28.9 ps
   * - lane's forwarded increment to the macro's write data, partition
     - about +0.5 ps
     - +45.6 ps
   * - pg_valid to the ingest state and beat registers, partition
     - about -16 ps
     - +45.3 ps

Flat timing across the hierarchy (own-checks-1400-1) reads +9.3 ps setup and +32.0 ps hold
at SS, +11.4 ps hold at FF, and +8.6 ps hold in the shift mode at FF.

The project's checks
--------------------

make own-checks-1400 ran every project check at 0.714 ns on the final layouts of both levels
in 3 min 17 s, and every one passed (run own-checks-1400-1).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - scan
     - partition 8 chains, 886 flops; top 40 chains, 8,106 flops; unused spare flops outside
       the chains, 22 a partition and 80 at the top
   * - four-state simulation, RTL and netlist
     - no unknown control output in 627 core and 49 APB cycles after reset
   * - flat timing, SS / TT / FF, func and shift
     - setup +9.3 / +105.1 / +149.9 ps, hold +32.0 / +20.0 / +11.4 ps in func; hold in
       shift +25.9 / +13.2 / +8.6 ps
   * - timing views against flat timing
     - within 3 ps or pessimistic at every port, in 6 runs
   * - SLVT share
     - partition 11.2%, top 14.5%, whole 12.7% of 67,929 cells; 13.0% of the 66,417 design
       cells without the 1,512 spare and tie cells
   * - power, TT
     - full load 40.598 mW, idle 4.5%, one partition 22.3%
   * - stated-draw drop at 1.25 times full load
     - worst rail 2.111% (VSS: partition 0.300% plus top 1.811%), limit 3%
   * - partition fit and channels
     - partition utilization 53.5% against the 52% of the outline's derivation (53.1%
       without spares), three 6.048 um channels with no cell
   * - BIST on the final netlists
     - all 40 macros pass, and a stuck cell in each fails that macro alone
   * - spacing rule
     - partition: 886 registers within 20 um of one of 11 whole groups, worst 16.36 um; top:
       4,562 registers within 20 um of one of 40 whole groups, worst 19.58 um
   * - north strip
     - no register and no spare group above 142.56 um; 281 design cells there, all buffers
   * - pins
     - both levels equal to the released abstracts in outline, edge, layer and every shape,
       123 and 1,530 pins

make own-check-cases-1400 then ran the new checks' bad inputs on the same layouts, and each
failed for its reason (45 s): a partition group removed (65 registers beyond 20 um), a top
group removed (5 beyond, worst 24.9 um), a spare flop used (87 beyond), a flop moved into
the north strip (caught by both the strip listing and the spacing check), two pins of the
partition's abstract moved or taken out, and the power check with the bench at 0.769 ns
against the 0.714 ns constraints.

The power split at 0.714 ns:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Total
     - Clock network
     - Registers
     - Other logic
     - Leakage
   * - idle
     - 1.822 mW
     - 82.7%
     - 10.5%
     - 0.0%
     - 6.9%
   * - one partition
     - 9.062 mW
     - 39.5%
     - 33.6%
     - 25.6%
     - 1.2%
   * - full load
     - 40.598 mW
     - 21.9%
     - 30.8%
     - 47.0%
     - 0.3%

The stated-draw drop failed at first: the top's power report gave one AND2 an internal power
of -7.8e-16 W, which the check refused as a negative figure. It now takes a part down to
-1 fW as a rounding step and still refuses anything lower (scripts/ir_stated.py).

The bench on the final netlists
-------------------------------

make sim-1400-gates ran release 2.0's twelve bench runs at 0.714 ns on both levels' final
netlists, in four states without timing, and all passed in 47 s on three simulators at a
time. The shortest CTRL.CORE_RST write pairs held the core in reset 28 to 29 clk edges (27
required, 32 pairs), and a write at an APB reset's third edge 14 edges (13 required). The
sign-off runs' own gate-level check (gatesim) passed 24 of 24 on each level.

Rebuild
-------

make derivative-layouts in a fresh clone of commit 604d708, on a copy of the clean build of
releases 1.1 to 1.4 from run clean-signoff-7, rebuilt both levels of the 1.4 GHz die in
2 min 17 s on 8 threads. Their GDS, final DEFs and abstracts are byte-identical to those
that signed off (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - build/etb_hist_1400/etb_hist.gds
     - 39712a6c6f666783
   * - build/etb_1400/etb.gds
     - 3030301f3b1ebfe2
   * - build/etb_hist_1400/7_eco.def
     - 871786d3ce502ffe
   * - build/etb_1400/7_eco.def
     - e05f607ffe560287

Not run: the fourteen-configuration make signoff from a clean checkout, and drc on the
windows that the whole runs did not draw.
