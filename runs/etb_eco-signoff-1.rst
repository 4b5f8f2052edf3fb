The core-reset event ECO and its sign-off (runs etb_eco-signoff-1, etb_eco_1300-signoff-1)
=========================================================================================

Release 1.2 adds EVENTS.CORE_RESET_SEEN to the APB unit as an ECO on release 1.1's final
top database (build/etb/7_eco, rebuilt by make from the frozen scripts). The ECO stage
(eco/core_reset_event.tcl) adds 15 cells, routes only the nets that they touch, and writes
build/etb_eco/8_event. Both sign-off configurations of the ECO then passed every check on
their first whole run, with --record.

ECO stage trials
----------------

The first form of the stage placed the cells by the legalizer in a window of fill around
the patched registers, destroyed the wires of all 36 touched nets and let the router
route them. It routed clean, but the frozen check counted 49 rerouted nets: the router had
moved 13 neighbours to make way, a clk leaf (clknet_leaf_33_clk) among them.

.. list-table::
   :header-rows: 1
   :widths: 48 18 34

   * - Trial
     - Nets rerouted
     - Result
   * - touched nets rerouted whole, others free
     - 49
     - 13 neighbours moved
   * - nets that only gained a pin keep their wires, others marked dont_touch
     - 61
     - dont_touch does not hold a wire; 25 neighbours moved, the apb_clk trunk among them
   * - other nets near the change detached and replaced by obstructions of their shapes
     - not written
     - 488 violations: the router keeps end-of-line and corner spacing to an obstruction
       differently from a wire, and ripped up nets far from the change
   * - the same nets held as special wiring of their own shapes
     - not written
     - no access point for three pins of the NAND3 and one of the OR2: held M2 wires ran
       over them
   * - cells placed by the stage itself where each pin has an M2 track clear of held wires
     - not written
     - one short between the scan enable's new branch and a held M2 wire over the new
       flop's pin, in three route passes
   * - the same with two clear tracks a pin, 0.15 um either side of the landing
     - 36
     - clean, kept

Cells added
-----------

15 cells, all in the rows at the south edge beside the APB unit, between 140.2 and
150.0 um in x and 1.62 and 4.05 um in y, with 15 fill cells removed under them. No start
cell moved.

::

   eco: placed eco_events_addr_upper OR5x1_ASAP7_75t_R at (144.558, 3.240) um R0
   eco: placed eco_events_clear AND5x1_ASAP7_75t_R at (142.722, 1.620) um R0
   eco: placed u_apb.core_reset_seen$_DFFE_PP_ SDFHx1_ASAP7_75t_R at (149.256, 2.430) um MX
   eco: placed eco_events_data_next OR2x2_ASAP7_75t_R at (145.530, 1.890) um MX
   eco: placed eco_events_error_next AND2x2_ASAP7_75t_R at (140.184, 3.240) um R0
   eco: nets are held within (122.82, -3.92) to (155.61, 26.87) um
   eco: 2670 nets held with 136251 shapes
   eco: route pass 1 left 0 violations
   eco: 0 violations with the held wires back
   eco: 15 cells added, 36 nets touched, 3 of them rerouted whole

The new flop is on clknet_leaf_2_apb_clk, the leaf of apb_prdata[0] and apb_pslverr, and on
their scan enable net, and it is stitched between u_apb.bist_req and u_apb.rst_logic_n.
The project's scan check traces chain 39 at 44 flops (43 in release 1.1) with no
inversion, and every other chain as before (run own-checks-eco-1).

Nets rerouted
-------------

The 36 nets are the 15 new ones, the three that lost a pin (_06658_ and _19672_, the old D
nets of apb_prdata[0] and apb_pslverr, and _04370_, bist_req's scan output) and 18 that
gained one: the outputs of the 14 APB input buffers that the decode reads (net3188 to
net3201), rst_logic_n's and the core-reset synchronizer's outputs (_04368_, _04372_), the
scan enable net5722 and clknet_leaf_2_apb_clk. A comparison of the start DEF with the ECO's
found the wiring of exactly these 36 nets changed, and the frozen check agrees.

Frozen figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - etb_eco
     - etb_eco_1300
     - Goal
   * - cells_moved
     - 0
     - 0
     - at most 0
   * - cells_added
     - 15
     - 15
     - at most 15, the plan's estimate
   * - cells_removed, cells_resized
     - 0, 0
     - 0, 0
     - not bounded
   * - nets_rerouted
     - 36
     - 36
     - at most 36, the touched nets

The frozen items ports, pins, pin_order, outline, placement, logic and clock_tree pass
with four logic exceptions (the new flop, apb_prdata[0], apb_pslverr and rst_logic_n) and
one clock-tree exception (the new flop as a new sink).

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.1 (etb-signoff-9, etb_1300-signoff-1)
     - etb_eco-signoff-1 (1.2 GHz)
     - etb_eco_1300-signoff-1 (1.3 GHz)
   * - Verdict
     - PASS, PASS
     - PASS
     - PASS
   * - Setup, SS
     - +44.9 ps, +12.9 ps
     - +44.8 ps
     - +12.8 ps
   * - Hold, SS and FF
     - +30.7 ps and +10.2 ps
     - +30.7 ps and +10.2 ps
     - +30.7 ps and +10.2 ps
   * - Port skew, clk, SS
     - 28.19 ps
     - 28.16 ps over 1,237 registers
     - 28.16 ps
   * - Clock-pin slew, TT
     - 28.75 ps
     - 28.75 ps over 4,559 pins
     - 28.75 ps
   * - Drop, top, VDD and VSS
     - 1.80% and 1.67%; 1.95% and 1.81%
     - 1.80% and 1.67%
     - 1.95% and 1.81%
   * - Power, with macros
     - 248.39 mW; 268.82 mW
     - 248.39 mW
     - 268.82 mW
   * - Coverage, lines and branches
     - 99.77% and 99.49%
     - 99.77% and 99.50%
     - 99.77% and 99.50%
   * - Mutants, all and control
     - 96.7% and 100%
     - 96.7% and 100%
     - 96.7% and 100%

Lines of the etb_eco run:

::

   PASS  frozen       8 of 8 items passed, 112 s
   PASS  bench        16 of 16 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 515 s
   pass port_skew/func/SS/clk: 0.028164 ns (at most 0.04165), u_rowbus.stage_data[265]$_DFF_P_/CLK at 0.4726, mean 0.4444; 0 of 1237 port registers over
   pass drop/VDD: 1.8036 % (at most 2), 12.6 mV at u_builder.g_stage[3].u_stage.u_ram.u_macro (288.944, 29.808)
   figures: cells_added=15 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=36
   SIGNOFF PASS etb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutant draw of etb_eco put two mutants into the patched APB unit (fail_any and the
load term), and the bench caught both. No mutant fell in the EVENTS logic itself. Four more
faults of that logic were planted by hand while the test patch was written (a write of 0
that clears, an APB reset that does not clear, a write to 0x010 that clears, and a bit set
only after two reset edges), and each failed at least one run, and the case of a clear
that wins over the set fails make sim-cases-eco. These four were not kept as cases.

Not checked
-----------

The record check had no earlier figures for either configuration, so both runs wrote
theirs (--record) and compared nothing. The drc check ran the deck on 90 of the die's 450
windows, as for every top run.
