etb, fifth whole sign-off (run etb-signoff-5)
=============================================

The top's clock tree was rebuilt from the placement of run etb-signoff-4, and the
stages after it were run again. The partition was not rebuilt. Port skew, clock-pin
slew and setup now pass, and the top is open only on the IR drop.

::

   SIGNOFF OPEN etb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  clocks   port_skew/func/SS/clk: 0.028922 ns (at most 0.04165), u_builder.u_tblout.queue_data1[26]$_DFFE_PP_/CLK
                  at 0.4287, mean 0.4577; 0 of 1238 port registers over
                  slew/func/TT: 41.912 ps (at most 60), u_rowbus.stage_data[80]$_DFF_P_/CLK; 0 of 4558 pins over
   PASS  slack    setup/func/SS: 0.007146 ns, u_builder.u_merge_list.u_macro/rd_out[32] to
                  u_builder.u_pmerge.package_head0[30]$_DFFE_PP_/D
                  hold/func/FF: 0.012964 ns, u_builder.u_tblout.header[0][30]$_DFFE_PP_/QN to
                  u_rowbus.row_out_data[439]$_DFF_P_/SI
   OPEN  ir       drop/VDD: 4.4149 %, drop/VSS: 4.6209 % (at most 2)

Cause
-----

The tree builder balances the tree on its own wire estimate, and extraction gave
the tree's longer nets about twice the resistance and capacitance of that estimate.
In a trial tree, the first net below the table link's gate carried 42 fF and
4.2 kOhm of wire in all to five buffers, and took 46 ps where the estimate gave 3 to
8 ps. Branches with long nets therefore came out late after routing. In the tree
of run etb-signoff-4, timed at SS, extraction made the BIST engine's registers
165 ps later than the estimate, the table link's 152 ps, the sorter's 85 ps and
the row bus's second stage 82 ps, but the builder's stage units' registers only 58 ps
and the presence unit's 24 ps. An estimate from global routing, tried on a trial
tree, showed none of this. The clock gates were ICGx1 cells, and once
extracted the BIST engine's gate and the sorter's gate drove their first tree
buffer at 284 and 167 ps of slew. The 67 ps clock-pin slew at
u_builder.u_canon.walk_symbol[1] was not caused by repair. The register already
stood there after global placement, and the builder had put it under a leaf buffer
50 um away.

Fix
---

Every clock gate is now sized to ICGx4 before the tree is built, and the tree's
buffers stand at most 25 um apart (-distance_between_buffers 25), which keeps its
nets short enough for the estimate to hold. The tree then had 394 buffers, 40
fewer than before. Timed at SS after routing, all 1238 port registers stood within
33 ps of the mean arrival except u_rowbus.row_out_valid, which hangs from a
free-running leaf and stood 49.5 ps early.

The ECO now balances the port registers' clock branches on the extracted wires
before it repairs anything. An early branch gets BUFx4 cells in front of its clock
gate, or in front of its own registers where they hang from a free-running leaf.
The buffers are then routed and the layout extracted again, so the repairs time the
clocks as they will stand. Here it placed one buffer in front of row_out_valid.
A late branch is only reported, because hanging it from an earlier net of the tree
missed its aim by up to 60 ps in a trial.

Two other trials were dropped. Pricing the clock wires on M5 and on M4
(set_wire_rc -clock) gave the very same tree. Sink clusters of at most 20 um made
the row bus's first stage up to 110 ps late.

.. list-table::
   :header-rows: 1

   * - Figure
     - etb-signoff-4
     - etb-signoff-5
   * - Setup slack, func, SS
     - -35.2 ps (104 ends, -1.08 ns)
     - +7.1 ps (no end misses)
   * - Hold slack, worst
     - +2.9 ps
     - +13.0 ps (FF)
   * - Port skew of clk, SS / TT / FF
     - 83.8 / 76.6 / 69.8 ps
     - 28.9 / 24.4 / 22.8 ps
   * - Port registers over the limit, SS
     - 282 of 1238
     - 0 of 1238
   * - Clock-pin slew, TT
     - 67.3 ps
     - 41.9 ps
   * - Mean clock arrival of clk, SS
     - 516 ps
     - 458 ps
   * - Clock skew of clk, SS
     - 177 ps
     - 77 ps
   * - IR drop VDD / VSS
     - 4.41 / 4.62 %
     - 4.41 / 4.62 %
   * - Cell area
     - 4,114 um2
     - 3,914 um2
   * - Wire length
     - 527,656 um
     - 518,023 um

Every other check passed, among them DRC, LVS, routing, equivalence, the
testbench, gate-level simulation and the partition's level. The drop is still
open, for the reason that signoff/pending gives. The port skew has 12.7 ps of
margin at SS, and it rests on this tree. Small changes to the tree's options moved
whole branches by up to 100 ps after routing, and the ECO can correct only an early
branch. The lane and list macros have typical views only, so paths through them
are estimates.
