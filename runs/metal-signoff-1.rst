Sign-off of release 1.4 (run metal-signoff-1)
=============================================

The two configurations of release 1.4 were run whole, once each with --record:
``signoff run signoff/etb_metal.toml --record`` (run etb_metal-signoff-1, 16 min 29 s) and
``signoff run signoff/etb_metal_1300.toml --record`` (run etb_metal_1300-signoff-1,
19 min 43 s), on the layout of run metal-stage-1. Both give SIGNOFF PASS with 30 checks
passed and antenna, rebuilt, faults and record not applicable. The excerpts are in
runs/etb_metal.signoff.txt and runs/etb_metal_1300.signoff.txt.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 123 s
     goals pass nets_rerouted: 28 (at most 28)
     crossings pass synchroniser/metal_core_rst_req_n: 1 crossings
     slack pass setup/func/SS: 0.012296 ns (at least 0), pg2_valid to u_hist2/pg_valid
     slack pass hold/shift/FF: 0.009356 ns (at least 0), apb_rst_n to u_apb.rst_logic_n$_DFF_P_/D
     clocks pass port_skew/func/SS/apb_clk: 0.0084739 ns (at most 0.5), spare_etb_14_sdfh0/CLK at 0.1122, mean 0.1037; 0 of 39 port registers over
   SIGNOFF PASS etb_metal_1300: 30 passed; not applicable: antenna, rebuilt, faults, record

Results against release 1.3
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3 (etb_spare, etb_spare_1300)
     - Release 1.4 (etb_metal, etb_metal_1300)
   * - Setup, top, SS, 1.2 and 1.3 GHz
     - +45.3 ps, +12.9 ps
     - +44.3 ps, +12.3 ps, same path (pg2_valid to u_hist2)
   * - Hold, top, FF, functional mode
     - +10.2 ps
     - +10.2 ps
   * - Hold, top, FF, shift mode
     - +10.2 ps (u_builder.u_tblout)
     - +9.4 ps (apb_rst_n to u_apb.rst_logic_n)
   * - Port skew, clk, SS
     - 28.13 ps
     - 27.86 ps
   * - Clock-pin slew, TT
     - 28.75 ps
     - 29.41 ps, at spare_etb_14_sdfh0/CLK
   * - Drop, top, VDD, 1.2 and 1.3 GHz
     - 1.80%, 1.95%
     - 1.80%, 1.95%
   * - Power, TT, 1.2 and 1.3 GHz
     - 248.4 mW, 268.8 mW
     - 248.4 mW, 268.8 mW
   * - Coverage of the bench, lines and branches
     - 99.77%, 99.50% (release 1.2's bench)
     - 99.77%, 99.83%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100% (the etb_stage survivor, as before)

The shift-mode hold at apb_rst_n into the pready register is the one sign-off item that
moved by more than a picosecond. That register sits on the apb_clk leaf that gained the
branch to spare_etb_14_sdfh0, 21 um east of its other sinks, and the new flop is now that
clock's latest port register. The flat comparison reads the same endpoint 2.7 ps lower at
FF (run metal-flat-1).

What failed first
-----------------

* A frozen check that named all eleven used spares in its exceptions failed: "7 frozen.except
  names that match no change". The check counts registers and clock-tree sinks as changes,
  not combinational cells, so the exceptions name the three spare flops and the four
  released registers, and the reason names the gates.
* The electrical check of a first layout failed on port_buffers (apb_pwdata[1] meets logic
  with no buffer); the stage now buffers the pin (run metal-stage-1).

DRC windows
-----------

The drc check draws 90 of the die's 450 windows, each 9.936 um square, weighted by wire
count. make drc-windows (scripts/drc_windows.py) lists the windows that hold a new wire or
via of the 28 touched nets against release 1.3's DEF, 21 of them, and for each the runs
that drew it. The two whole runs draw the same 90 windows, which hold 15 of the 21. Further
runs of ``signoff run signoff/etb_metal.toml --only drc -j 4 --seed N --out
build/signoff_try/metal_drc_seedN`` with seeds 1 to 5 drew all but x2 y0. Of seeds 6 to
11, started together with -j 2, seeds 6, 8 and 9 drew x2 y0 (read from their window files
once drawn). Seed 6 ran to the end, and 7 to 11 were stopped after their draw, unjudged.
Every completed run gave drc PASS, with 0 violations outside the 14 rules that stock
blocks break.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Window
     - Nets with new metal
     - Drawn by
   * - x0 to x2 y0
     - apb_pwdata[1]
     - seeds 3 and 4; seeds 1, 2 and 3; seed 6
   * - x3 to x11 y0
     - apb_pwdata[1]
     - both whole runs and four or more seeds each
   * - x12, x13 y0
     - the synchronizer, read and combine nets, leaf 33, net5721
     - both whole runs and seeds
   * - x14 y0
     - APB decode and chain nets, the read and combine nets
     - seeds 1, 3, 4 and 5
   * - x15 to x17 y0
     - APB decode nets, CORE_RST's nets, leaf 2
     - both whole runs and seeds
   * - x15 y1
     - leaf 2
     - seeds 3 and 4
   * - x16 y1
     - leaf 2, metal_core_rst_next
     - seed 5
   * - x17 y1
     - CORE_RST's nets, leaf 2, net239
     - seeds 1 to 6

.. code-block:: text

   21 windows hold the nets' new wires or vias, 21 drawn, 0 drawn by no run
   PASS drc windows: every one of the 21 windows that hold the nets' new wires was drawn

With release 1.3's spare stage as input (its tie nets against its one run) the listing
fails, 21 of 62 windows undrawn, and with the final DEF as its own start it fails with no
new wire (make drc-windows-case).

Not checked
-----------

Antennas: the kit gives no rule (run metal-stage-1), and the check is N/A. The seeded
runs' outputs are kept in the build folder only.
