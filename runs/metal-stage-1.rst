The metal-only stage of release 1.4 (run metal-stage-1)
=======================================================

make metal-etb runs metal/core_reset.tcl on release 1.3's final top database
(build/etb_spare/9_spare, rebuilt by make from committed files) and writes
build/etb_metal/10_metal (database, DEF, netlist, parasitics), then make gds-metal the GDS
with release 1.3's partition. The stage takes about 15 seconds on 8 threads.

Cells and chains
----------------

All 34 groups of the top were whole. The stage took the whole group nearest the centre of
the APB unit's registers and the one nearest the rst_n synchronizer and the tree stage, each
found by its cells' connections.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Group
     - Distance
     - Spares used
   * - spare_etb_14
     - 19.51 um
     - sdfh0 (CTRL.CORE_RST), nor0 and ao0 (its next state)
   * - spare_etb_25
     - 11.51 um
     - sdfh0 and sdfh1 (synchronizer), inv0 (between its flops), inv1 and and0 (combine
       point), nor0 and or0 (read of CTRL bit 1), buf0 (input buffer of apb_pwdata[1])

apb_pwdata[1] had no load since release 1.0, and its pin sits at (1.472, 0.000) um, where
the unused pins were placed. Of the two groups' buffers, spare_etb_25_buf0 lies nearer, at
137.47 um.

CORE_RST was stitched into chain 39 between u_apb.bist_req and u_apb.core_reset_seen, and
the synchronizer into chain 35 after u_reset.u_core_sync.q and ahead of
u_builder.u_pmerge.leaves_used[7][6], its first flop directly ahead of its second. The
project's scan check on the result: chain 39 45 flops (44 before), chain 35 647 (645), 8,106
flops in 40 chains, 65 unused spare flops of the top outside them.

Routing
-------

The stage touched 28 nets: 12 new nets and apb_pwdata[1], which had no wire, 8 released nets
that lost a pin and were routed anew (_04370_, _04540_, _06663_, _19317_ and the four tie
nets of the two groups), and 8 that only gained a pin and kept their wires. The router ran
with 32,426 other nets held as 765,980 shapes of special wiring and left no violation in its
first pass, and the DRC check with the held wires back found none.

.. code-block:: text

   metal: APB group spare_etb_14 at 19.51 um, reset group spare_etb_25 at 11.51 um
   spare: 32426 nets held with 765980 shapes
   spare: route pass 1 left 0 violations
   eco: 0 violations with the held wires back
   metal: clknet_leaf_2_apb_clk keeps its 194 wire shapes but 0 patches, now 258:
   metal: clknet_leaf_33_clk keeps its 137 wire shapes but 0 patches, now 169:
   metal: 8 released nets kept their wires with a new branch

The check after the route compares every shape of a net that only gained a pin with the
net's wires afterwards. One 18 by 18 nm minimum-area patch of _04368_ was dropped where the
new branch's via covers it, which the check allows, and no wire segment or via was lost.

What failed first
-----------------

The first form gave each new flop the scan enable of the APB and reset units' flops
(net5722). The router planned that net afresh for two pins 20 and 27 um away and ripped up
219 of its 380 shapes, which the check caught and the stage stopped on. Each new flop now
takes the scan enable of its nearest released scan flop (net239 and net5721), whose nets
gain branches of about 1 and 3 um, and both kept every shape.

The second form connected apb_pwdata[1] straight to the next-state gate. The sign-off
command's electrical check failed it (port_buffers: apb_pwdata[1] meets logic with no
buffer), and the stage now takes a spare buffer for the pin.

Frozen figures and masks
------------------------

signoff --only frozen against release 1.3's top DEF: ports, pins, pin_order, outline,
placement, base_layers, logic and clock_tree pass, with 7 logic changes and 3 clock-tree
changes that the exceptions name. cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 28.

make mask-list compares the two releases' GDS layer by layer in 47 seconds on 8 threads
(doc/masks_etb_metal.rst): M2 to M7 and V1 to V6 differ, and every other of the 48 layers is
unchanged, M1 and V0 included.

Antennas
--------

The ASAP7 kit gives no antenna rule: its technology LEF and cell LEFs hold no antenna
statement or area, the flow's KLayout deck has no antenna check, and the text of the kit's
design rule manual names none. The sign-off antenna check is N/A for that reason, and the
stage can add no diode. The longest new wire is apb_pwdata[1]'s, about 152 um (M6 82 um,
M4 42 um, M2 14 um, M5 8 um, M7 and M3 3 um each) into one buffer input. The stage's log
lists every touched net's wire by layer. No ratio was judged.
