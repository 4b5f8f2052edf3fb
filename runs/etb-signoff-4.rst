etb, fourth whole sign-off (run etb-signoff-4)
==============================================

The top's ECO now repairs slews on the extracted wires before it repairs timing,
which took the seven data slews of run etb-signoff-3 under the limit with two
buffers. This run was taken with ``--record`` and renewed the top's rows of
runs/signoff.csv. Its verdict:

::

   SIGNOFF FAIL etb (not signed off): 26 passed; failed: clocks; open: ir, slack
   OPEN  slack   setup/func/SS: -0.035202 ns, u_builder.u_tblout.u_ram1.u_macro/rd_out[8] to
                 u_bist.fail_top[7]$_DFFE_PP_/D; 104 of 9875 endpoints miss, by 1.079 ns in all
   OPEN  ir      drop/VDD: 4.4149 %, drop/VSS: 4.6223 % (at most 2)
   FAIL  clocks  slew/func/TT: 67.307 ps (at most 60), u_builder.u_canon.walk_symbol[1]$_DFFE_PP_/CLK; 1 of 4558 pins over
                 port_skew/func/SS/clk: 0.083784 ns (at most 0.04165); 282 of 1238 port registers over

The worst setup path now reads a table buffer in the BIST compare. Its capture
register sits behind the BIST engine's clock gate, an ICGx1 that drives 17 fF at
267 ps of slew into its first tree buffer, and three hold buffers lie on the path.
The clock-pin slew over 60 ps is at one register that repair moved 50 um away from
its leaf buffer after the tree was built. Both, and the port skew, come from the
tree at the top, which was not rebuilt in this session. The misses stand in
signoff/pending with their figures.

The timing at TT and FF passed in both modes, hold passed at every corner (worst
+2.9 ps, at FF), and DRC, LVS, routing, electrical rules, the testbench, gate-level
simulation, equivalence and the partition's level all passed. The lane and list
macros have typical views only, so paths through them are estimates, and power and
drop rest on the macros' stated power.

.. list-table::
   :header-rows: 1

   * - Figure
     - etb-signoff-3
     - etb-signoff-4
   * - Setup slack, func, SS
     - -36.6 ps (135 ends)
     - -35.2 ps (104 ends)
   * - Hold slack, worst
     - +3.2 ps
     - +2.9 ps
   * - Pins over the slew limit
     - 7
     - 0
   * - Clock pins over 60 ps at TT
     - 1 (67.9 ps)
     - 1 (67.3 ps)
   * - Port skew, SS
     - 83.8 ps
     - 83.8 ps
   * - IR drop VDD / VSS
     - 4.41 / 4.62 %
     - 4.41 / 4.62 %
   * - Cells placed, cell area
     - 31,390, 4,117 um2
     - 4,114 um2
