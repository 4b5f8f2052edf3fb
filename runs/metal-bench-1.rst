Release 1.4's testbench (run metal-bench-1)
===========================================

make sim-metal runs the bench's twelve runs on release 1.4's patched RTL and testbench
(release 1.2's patches, then metal/etb_core_rst.patch and metal/etb_tb.patch, applied to
copies in build/etb_metal) at clk 0.833 ns and 0.769 ns in the simulator: 24 of 24 pass.
make sim-cases-metal runs each of five bad designs once, and make check-powerup-gates runs
the power-up on the final netlist. The sign-off command runs the same twelve runs in
Verilator (runs etb_metal-signoff-1 and etb_metal_1300-signoff-1).

The bench treats rst_n and CTRL.CORE_RST as one reset sampled at each clk edge, so every
check of the model sees a software reset as an rst_n reset at the same edge. It reads the
reset leaves at the ports: a streaming partition's pgN_ready falls at edge 5 of a reset and
rises at edge 70 after its release, so a leaf's low time is the rise less the fall less 65.

Reset lengths
-------------

Each reset_core run makes 32 shortest write pairs (CTRL = 0x2, then 0x0 in the next
transfer) with all four partitions streaming, stepped in phase against clk (largest gap 31
ps of 833 and 26 ps of 769), and loads one STATUS poll 3, 4, 5 or 6 apb_clk edges after the
first write.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 0.833 ns
     - 0.769 ns
   * - leaves low, write pair, simulator
     - 24 edges (at least 23)
     - 26 edges (at least 25)
   * - leaves low, write pair, Verilator
     - 24 to 25 edges
     - 26 edges
   * - STATUS polls that missed the reset
     - 16 of 32 (all at edges 5 and 6)
     - 16 of 32 (all at edges 5 and 6)
   * - EVENTS.CORE_RESET_SEEN set
     - 32 of 32
     - 32 of 32
   * - leaves low, CTRL write at the APB reset's third edge
     - 12 edges (at least 11)
     - 13 edges (at least 12)
   * - APB reset while CORE_RST is 1
     - core released, pgN_ready at edge 70 after CTRL clears
     - the same

.. code-block:: text

   minimum software resets at 0.833 ns: leaves low 24 to 24 clk edges, at least 23 required
   minimum software resets at 0.833 ns: STATUS polls missed 16 of 32, loaded at apb_clk edge 3: 0 of 8, 4: 0 of 8, 5: 8 of 8, 6: 8 of 8; EVENTS recorded 32 of 32
   CTRL write at the APB reset's third edge at 20433.300 ns, 586 ps after a clk edge: leaves low 13 clk edges (13 to 13 allowed, at least 12)

Modes and requests
------------------

A software reset during streaming, on a table on the link (tbl_valid fell at edge 5, beat
121 of the table) and during BIST was checked against the model as an rst_n reset at the
same edge. CTRL reads back both bits with other bits 0. A BIST_REQ held through a software
reset, and CTRL = 0x2 then 0x1, started no BIST, and a request made after STATUS.CORE_RESET
read 0 completed. In shift mode with CORE_RST set the leaves followed rst_n, and back in the
functional mode CORE_RST held the core again.

Power-up
--------

With rst_n released after apb_pready rises, the first pgN_ready edge is exactly edge 160
at 0.833 ns and 167 at 0.769 ns in every run. With rst_n released first (random_start) it
must fall in the interface's window, edges 87 to 112 and 87 to 115. On the RTL in the
simulator CORE_RST powers up unknown, so the leaves stay unknown until the APB reset's fourth
edge, and the run resets the core once more before traffic.

make check-powerup-gates runs random_start and idle on the final netlist with release 1.3's
partition, at both periods, from every flop at 0, at 1 and at a random draw (seed 7): 12 of
12 in the window, first edges 87 or 88 from ones and the random draw and 111 and 114 from
zeros. The CORE_RST flop has only an inverted output, so the zeros start is the one that
begins with CORE_RST set. A netlist whose CORE_RST ignores the APB reset
(tests/cases/core_rst_kept_by_apb_reset.sed) fails it, with pgN_ready still low at the
window's last edge.

Bad designs
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case (tests/cases)
     - Run
     - The bench's error
   * - bench_core_rst_missing (release 1.2's RTL)
     - bist
     - apb read of 004
   * - bench_core_rst_one_flop
     - reset_core
     - pg0_ready fell at edge 4 after the core's reset was asserted, edge 5 expected
   * - bench_core_rst_cleared_early
     - reset_apb
     - lane 0 macro of partition 0 enabled while the core is in reset
   * - bench_core_rst_held_in_shift
     - reset_both
     - the lane macros were not cleared once
   * - bench_core_rst_kept_by_apb_reset
     - reset_apb
     - lane 0 macro of partition 0: wen x before clk 95

On release 1.2's RTL the patched bench fails bist, reset_core, reset_apb and reset_both.

Weaknesses
----------

* The software reset combined in front of the rst_n synchronizer, in place of after it,
  passes every run: zero-delay simulation gives the same edges. Only the crossing check of
  the sign-off command, which passes on the layout, would see it in a netlist.
* The simulators have no metastability, so the one-edge uncertainty at either end of a
  pulse is never drawn. The 23 and 25 edge floors are checked but not approached.
* The top units' leaves are seen only through tbl_valid and STATUS, at apb_clk resolution.
  The partitions' leaves are measured exactly.
* The STATUS polls sit at four fixed positions, so the miss count follows from them.
* In the four-state simulator the unknown CORE_RST of the RTL keeps the builder's macro
  enables unknown after a power-up with rst_n released first, so that run resets the core
  again before traffic. Traffic after that power-up alone is checked only in two states (in
  Verilator and on the netlist).
* The RTL has no scan chains, so the bench checks shift mode only on the reset path.
  Shifting through the chains is the project's scan check on the netlist.
