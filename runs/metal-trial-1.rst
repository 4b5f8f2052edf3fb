A metal-only change on a copy of the top's spare database (run metal-trial-1)
==============================================================================

make metal-trial runs spare/metal_trial.tcl on a copy of build/etb_spare/9_spare.odb in
build/metal_trial and rebuilds part of release 1.2's change from spare cells, as a fix after
tapeout would: a sticky copy of the core-reset event. It is not released.

The script finds the whole group nearest the APB unit's registers by connections alone,
spare_etb_14 (centre (171.5, 7.0) um, 19.5 um from the mean of the u_apb registers), and
uses three of its unused spares:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Spare
     - New connections
   * - spare_etb_14_sdfh0
     - CLK on clknet_leaf_2_apb_clk (the leaf of u_apb.core_reset_seen), SE on the APB
       unit's scan enable, D from the NAND2, QN on a new net that feeds the NAND2 and the
       scan input of u_apb.rst_logic_n
   * - spare_etb_14_nand0
     - A on the core-reset synchronizer's output (QN of u_apb.u_core_reset_sync.q), B on
       the flop's QN: the flop sets on a core reset and holds
   * - spare_etb_14_buf0
     - A on the QN of u_apb.core_reset_seen, Y to the spare flop's SI, which puts the flop
       after the event register in scan chain 39

Nine nets are touched (the clock leaf, the scan enable, the synchronizer's output, the
event register's QN, the two tie nets that lost inputs, and three new nets), and only they
are routed, with every other wire held. The route was clean in one pass, and the DRC check
with the held wires back found nothing.

Checks on the copy
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - signoff run build/metal_trial/etb_metal.toml --only frozen (--out signoff_frozen)
     - PASS, 6 of 6: ports, pins, pin_order, outline, placement and base_layers unchanged
       against build/etb_spare/9_spare.def; cells added, removed, resized and moved 0,
       nets rerouted 9
   * - signoff run ... --only drc (--out signoff_drc)
     - PASS, 3 of 3: GDS against database clean, deck clean on the 90 of 450 windows that
       the command draws; whether those windows include the change's area was not
       determined, and the router's DRC of the whole die found nothing
   * - group listing, scripts/spare_groups.py
     - 34 groups, 33 whole; group 14 "not whole (used spare_etb_14_buf0,
       spare_etb_14_nand0, spare_etb_14_sdfh0)"; 541 unused and 3 used spares, each used
       one named with the input that left the tie nets
   * - spacing rule, same script
     - 4,560 functional registers (the used flop counts); 198 beyond 20 um of a whole
       group against 122 on the released spare layout, since group 14 no longer counts;
       the used flop itself lies 20.4 um from group 07
   * - scan, make check-scan on the copy
     - PASS: 40 chains shift 8,104 flops (4,560 of the top's own); chain 39 holds 45 flops
       and now inverts; unused spare flops outside the chains: 18 a partition, 67 at the
       top

A script that took spare_* as the spares would have left the used flop outside the scan
check and listed group 14 as whole; the connection-based checks read it as a functional
flop on chain 39 and the group as used.

Not run on the copy: the other sign-off checks, which would fail on purpose (the RTL and
the reference netlist do not hold the trial's flop), and timing.
