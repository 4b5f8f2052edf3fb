==============================
Colborne-ETB integration notes
==============================

Colborne-ETB is placed once for each DDR5-4800 channel, eight times on the chip. Each copy
has its own page sources, page encoder and APB select, and carries one segment of the scan
engine's row bus.


Outline and pins
================

The outline is a 2:1 rectangle of 298.08 by 149.04 um (44,425.8 um2), fixed with the RTL.
Its derivation is in Colborne-ETB specification, section Floorplan. The LEF in the
hand-off views gives every pin's shape and place.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Position
     - Pins
   * - north
     - above partition N (N = 0 to 3 from west to east)
     - pgN_data, pgN_valid, pgN_last, pgN_ready
   * - south
     - clk at the middle (x = 149.05 um)
     - clk, rst_n, apb_clk, apb_rst_n, tbl_data, tbl_valid, tbl_last, tbl_ready, apb_*,
       scan_en, scan_mode, scan_in, scan_out
   * - west
     - band height (y = 0 to 56.16 um)
     - row_in_data, row_in_valid
   * - east
     - band height (y = 0 to 56.16 um)
     - row_out_data, row_out_valid

North pins are on M5, south pins on M5 and M7, and the row-bus pins on M4 and M6. The
supply pins are the M9 bump pads, VDD and VSS alternating on a 50 um array. The boundary budgets,
drivers and loads are in the specification's section Port budgets.


Clocks and resets
=================

* clk is 1.2 GHz in func and 100 MHz in shift, and enters at the middle of the south edge.
* apb_clk is 100 MHz and asynchronous to clk. The block needs no phase relation between
  them.
* rst_n and apb_rst_n are active low and may be asserted and released at any time, with
  their clocks running, for at least the minimum lengths of the specification's section
  Resets. Either can be asserted alone, and no order is required between them.
* scan_en and scan_mode are held at 0 in func and at 1 in shift.

After rst_n is released each partition clears its histogram with pgN_ready low. The cycle
counts at the pins are in Colborne-ETB interface, section Resets at the pins.


Row bus
=======

The row bus enters on the west edge and leaves on the east edge with a latency of exactly
two clk cycles, through two register stages near x = 113 um and x = 225 um. It has no ready
and no reset, so it keeps passing rows while either reset of the block is asserted. The
chip drives row_in_valid low for two clk edges after power-up and after scan shift before
it relies on row_out_valid. The stages are gated only by their own valid, and their power
is part of the block's full-load figure with the bus toggling at 50%.


Supply
======

VDD and VSS bumps alternate in a checkerboard on a 50 um array over the block. The block's
IR analysis places the first bump, a VDD bump, at (25, 25) um from its south-west corner,
which gives 21 bumps (11 VDD and 10 VSS) over the first outline. The bumps land on the
block's M9 straps. A chip array that is shifted against the block changes the IR figures,
which must then be rerun.


Hand-off views
==============

make handoff writes the views of each level into build/handoff/etb/ and
build/handoff/etb_hist/, with NAME standing for etb or etb_hist.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - View
     - File
     - Contents
   * - layout
     - NAME.gds
     - the merged layout, the top with its four partitions
   * - abstract
     - NAME.lef
     - outline, pins and obstructions
   * - timing models
     - NAME.ss.lib, NAME.tt.lib, NAME.ff.lib
     - SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
   * - netlist
     - NAME.v
     - final netlist with the scan chains stitched
   * - parasitics
     - NAME.ss.spef, NAME.ff.spef
     - the kit has one set of extraction rules, so both files hold the same extraction
   * - constraints
     - NAME.func.sdc, NAME.shift.sdc
     - one for each mode

For the chip's own timing the etb views are enough. For a flat run across the hierarchy,
the etb_hist netlist and parasitics are read for each of u_hist0 to u_hist3. The macros
have typical views only, so every timing figure that passes through them is an estimate.
The IR and power figures of both levels are recorded with the run that made them.
