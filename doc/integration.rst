==============================
Colborne-ETB integration notes
==============================

Colborne-ETB is placed once for each DDR5 channel, eight times on the chip. Each copy
has its own page sources, page encoder and APB select, and carries one segment of the scan
engine's row bus. It is a hardened block of 298.08 by 149.04 um with four histogram
partitions (etb_hist, instances u_hist0 to u_hist3) along its north edge and the
table-building top in a band along its south edge. It comes in two speed grades on one
layout, 1.2 GHz for DDR5-4800 channels and 1.3 GHz for DDR5-5200 channels (Colborne-ETB
specification, section Speed grades). Release 2.0 adds a separate die at 1.4 GHz for
DDR5-5600 channels, in the same slot and with the same outline and pins (section 1.4 GHz
die). Releases 1.5 and 2.2 are release 1.4's and release 2.1's dies with the BIST fail
registers kept through a core reset, and they are the two dies that ship (section Releases
1.5 and 2.2, the fail registers through a core reset). Apart from the sections on the
1.4 GHz die and the table of releases, this document describes release 1.4's die, which
release 1.5 changes in metal alone.

Release 1.4 is release 1.3 with a software core reset, CTRL.CORE_RST (Colborne-ETB
interface, section Software core reset), built from the top's spare cells in metal alone
(section Resets). Three spare flops and the spare gates of their logic are connected, and
only the touched nets are routed. No cell is added, removed, resized or moved, so every base
layer is release 1.3's, and so are the partitions, the pins, the abstract and the outline.
The clock trees gain the three flops as sinks on existing leaves. A figure below that names
no run of release 1.4 is release 1.3's.

Release 1.3 is release 1.2 with groups of spare cells on both levels, for changes after
tapeout that alter metal only (section Spare cells). Each partition holds 9
groups and the top 34, placed on sites that fill or decap cells held, and only
their tie nets are routed. No released cell moves and no other wire changes, and the pins,
abstracts, outline and clock trees are release 1.2's. A figure below that names no run of
release 1.3 is release 1.2's.

Release 1.2 is release 1.1 with one functional ECO on the top, the EVENTS register
(Colborne-ETB interface, section APB). Its top is release 1.1's layout with 15 cells added
beside the APB unit and 36 nets routed, and its partition is release 1.1's, unchanged. Its
pins, abstract, outline and clock tree are release 1.1's, and the sign-off command passes
the ECO at both grades (runs etb_eco-signoff-1 and etb_eco_1300-signoff-1). Every figure
below that the ECO changes names its run.

Release 1.1 is implemented at clk 0.769 ns and signed off at both grades on that one
layout. The sign-off command passes the partition (runs etb_hist-signoff-9 at 1.2 GHz and
etb_hist_1300-signoff-1 at 1.3 GHz) and the top (runs etb-signoff-9 and etb_1300-signoff-1)
on every check. A figure given once holds at both grades. Timing figures that pass through an
SRAM macro rest on the kit's typical-only macro views and are estimates, and so is every
figure taken on a partition's timing view.


Outline and abstract
====================

The outline is a 2:1 rectangle of 298.08 by 149.04 um (44,425.8 um2), fixed with the RTL. Its
derivation is in Colborne-ETB specification, section Outline. The abstract obstructs M1 to M9
and the threshold implant layers over the whole outline, so chip wiring must not cross the
block. The chip connects to it only at the signal pins below and the supply pins of section
Supply.


Pins
====

Every signal pin sits on the outline. Ingest pins are on the north edge above their
partitions, the row bus enters on the west edge and leaves on the east edge at the band's
height, and everything else is on the south edge, with clk at its middle. The clock column
gives the clock of the pin's input or output delay in the functional mode.

.. pin table begin

The table is generated from the hand-off abstract and functional constraints of etb at every speed grade by
scripts/pin_table.py (make pin-table), and is regenerated rather than edited.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 22 28

   * - Pins
     - Edge
     - Dir
     - Layer
     - Position (um)
     - Clock
   * - pg0_data[63:0]
     - north
     - input
     - M5
     - x 16.860 to 58.524
     - clk
   * - pg0_last
     - north
     - input
     - M5
     - x 41.532
     - clk
   * - pg0_valid
     - north
     - input
     - M5
     - x 42.108
     - clk
   * - pg0_ready
     - north
     - output
     - M5
     - x 42.492
     - clk
   * - pg1_data[63:0]
     - north
     - input
     - M5
     - x 91.164 to 132.828
     - clk
   * - pg1_last
     - north
     - input
     - M5
     - x 115.836
     - clk
   * - pg1_valid
     - north
     - input
     - M5
     - x 116.412
     - clk
   * - pg1_ready
     - north
     - output
     - M5
     - x 116.796
     - clk
   * - pg2_data[63:0]
     - north
     - input
     - M5
     - x 165.468 to 207.132
     - clk
   * - pg2_last
     - north
     - input
     - M5
     - x 190.140
     - clk
   * - pg2_valid
     - north
     - input
     - M5
     - x 190.716
     - clk
   * - pg2_ready
     - north
     - output
     - M5
     - x 191.100
     - clk
   * - pg3_data[63:0]
     - north
     - input
     - M5
     - x 239.772 to 281.436
     - clk
   * - pg3_last
     - north
     - input
     - M5
     - x 264.444
     - clk
   * - pg3_valid
     - north
     - input
     - M5
     - x 265.020
     - clk
   * - pg3_ready
     - north
     - output
     - M5
     - x 265.404
     - clk
   * - row_out_data[511:0]
     - east
     - output
     - M4, M6
     - y 1.020 to 53.328
     - clk
   * - row_out_valid
     - east
     - output
     - M6
     - y 36.944
     - clk
   * - apb_paddr[11:0]
     - south
     - input
     - M5, M7
     - x 0.732 to 139.164
     - apb_clk
   * - apb_pwdata[31:0]
     - south
     - input
     - M5, M7
     - x 0.924 to 296.784
     - apb_clk
   * - scan_in[38:0]
     - south
     - input
     - M5, M7
     - x 4.188 to 297.180
     - clk
   * - scan_out[38:0]
     - south
     - output
     - M5, M7
     - x 35.388 to 258.972
     - clk
   * - apb_prdata[31:0]
     - south
     - output
     - M5, M7
     - x 135.132 to 205.212
     - apb_clk
   * - apb_pwrite
     - south
     - input
     - M5
     - x 139.644
     - apb_clk
   * - apb_psel
     - south
     - input
     - M5
     - x 139.932
     - apb_clk
   * - apb_penable
     - south
     - input
     - M7
     - x 140.240
     - apb_clk
   * - apb_pready
     - south
     - output
     - M5
     - x 140.412
     - apb_clk
   * - apb_pslverr
     - south
     - output
     - M7
     - x 140.880
     - apb_clk
   * - apb_rst_n
     - south
     - input
     - M7
     - x 141.904
     - apb_clk
   * - rst_n
     - south
     - input
     - M5
     - x 142.620
     - clk
   * - clk
     - south
     - input
     - M5
     - x 149.052
     - clock pin
   * - scan_en
     - south
     - input
     - M7
     - x 150.096
     - static (0 in this mode)
   * - apb_clk
     - south
     - input
     - M7
     - x 160.720
     - clock pin
   * - scan_mode
     - south
     - input
     - M7
     - x 165.200
     - static (0 in this mode)
   * - tbl_ready
     - south
     - input
     - M5
     - x 169.404
     - clk
   * - tbl_valid
     - south
     - output
     - M5
     - x 169.500
     - clk
   * - tbl_data[63:0]
     - south
     - output
     - M5, M7
     - x 169.552 to 203.088
     - clk
   * - tbl_last
     - south
     - output
     - M5
     - x 169.788
     - clk
   * - scan_out[39]
     - south
     - output
     - M7
     - x 174.288
     - apb_clk
   * - scan_in[39]
     - south
     - input
     - M5
     - x 297.276
     - apb_clk
   * - row_in_data[511:0]
     - west
     - input
     - M4, M6
     - y 1.020 to 53.244
     - clk
   * - row_in_valid
     - west
     - input
     - M6
     - y 36.944
     - clk

.. pin table end


Supply
======

VDD and VSS bumps alternate in a checkerboard on a 50 um array over the block. The block's
drop analysis places the first bump, a VDD bump, at (25, 25) um from the south-west corner,
which gives 18 bumps (9 VDD and 9 VSS) in three rows of six. Each bump is modelled as a
16 um pad that lands on its own net's M9 straps. A chip bump array that is shifted against
the block changes the drop figures, which must then be run again.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Layer
     - Supply pins
   * - etb
     - M9
     - 56 VDD and 56 VSS straps, 1.7 um wide and the outline's height (y 1.071 to 147.969 um), one of each net every 5.4 um
   * - etb_hist
     - M5
     - 26 VDD and 26 VSS straps, 0.312 um wide (y 1.06 to 85.34 um), one of each net every 2.7 um

The top's M6 straps connect to the partition's M5 supply pins, so only the etb pins concern
the chip.


Routing and supply layers
=========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Level
     - Signals
     - Clock
     - Supply grid
   * - etb
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails and M5 straps in the band and the north strip, M6 and M7 straps
       over the whole die onto the partitions' M5 straps, and an M8 and M9 mesh under the
       bumps
   * - etb_hist
     - M2 to M5
     - M4 to M5
     - M1 and M2 rails and M5 straps, which also cross the lane macros' M4 supply pins

M8 and M9 carry supply only.


Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - clk
     - 0.833 ns (1.2 GHz) or 0.769 ns (1.3 GHz)
     - 10 ns
     - everything but the APB unit
   * - apb_clk
     - 10 ns (100 MHz)
     - 10 ns
     - APB unit, asynchronous to clk

Uncertainty is 25 ps for setup and 8 ps for hold. The chip needs no phase relation between
the two clocks. Every input is assumed driven by BUFx4_ASAP7_75t_R and every output drives
5 fF. Each budget below is the maximum input or output delay, and every minimum delay is 0.
A budget on clk is a share of the period and differs by grade.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Ports
     - Clock
     - Delay
     - 1.2 GHz
     - 1.3 GHz
   * - pgN_data, pgN_valid, pgN_last
     - clk
     - input
     - 415 ps
     - 383 ps
   * - pgN_ready
     - clk
     - output
     - 415 ps
     - 383 ps
   * - tbl_ready
     - clk
     - input
     - 335 ps
     - 309 ps
   * - tbl_data, tbl_valid, tbl_last
     - clk
     - output
     - 335 ps
     - 309 ps
   * - row_in_data, row_in_valid
     - clk
     - input
     - 375 ps
     - 346 ps
   * - row_out_data, row_out_valid
     - clk
     - output
     - 375 ps
     - 346 ps
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_rst_n
     - apb_clk
     - input
     - 4 ns
     - 4 ns
   * - apb_prdata, apb_pready, apb_pslverr
     - apb_clk
     - output
     - 4 ns
     - 4 ns
   * - rst_n, scan_en, scan_mode, scan_in[38:0]
     - clk
     - input
     - 333 ps
     - 308 ps
   * - scan_out[38:0]
     - clk
     - output
     - 333 ps
     - 308 ps
   * - scan_in[39], scan_out[39]
     - apb_clk
     - both
     - 4 ns
     - 4 ns

In the shift mode every port has 4 ns (40% of the 10 ns period) each way on the clock of its
logic. A budget counts from the clock edge at the block's register nearest the mean clock
arrival of the level, not from the clk pin. The chip's registers on these ports must
therefore be clocked at the block's mean insertion delay, which is given below from the
sign-off reports of runs etb-signoff-9 and etb_hist-signoff-9. The 1.3 GHz runs
(etb_1300-signoff-1 and etb_hist_1300-signoff-1) read the same layout and give the same
delays. The timing views carry this latency inside their arcs.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean clock arrival after the pin
     - SS
     - TT
     - FF
   * - clk, etb
     - 444 ps
     - 308 ps
     - 231 ps
   * - apb_clk, etb
     - 101 ps
     - 72 ps
     - 55 ps
   * - clk, etb_hist alone
     - 259 ps
     - 182 ps
     - 137 ps

The top's port registers must see their clock within 5% of the period of the mean arrival,
41.65 ps at 1.2 GHz and 38.45 ps at 1.3 GHz. The farthest of them, a row-bus register
(u_rowbus.stage_data[265]), is 28.2 ps from the mean at SS, 22.9 ps at TT and 20.1 ps at FF,
and the partition's port registers lie within 5.7 ps of its own mean. The worst clock slew
at a register is 28.8 ps at TT in the top and 24.8 ps in the partition, against a limit of
60 ps. These figures come from the same four runs.

The worst slacks of the functional mode are given below (runs etb-signoff-9 and
etb_hist-signoff-9 at 1.2 GHz, etb_1300-signoff-1 and etb_hist_1300-signoff-1 at 1.3 GHz).
Hold does not depend on the period. The top's worst setup path ends at a partition's timing
view and its worst hold path at FF at a table buffer macro, so both are estimates. In the shift
mode setup has more than 5.3 ns to spare and hold is as in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Level, check
     - 1.2 GHz
     - 1.3 GHz
     - Worst path
   * - etb, setup at SS
     - +44.9 ps
     - +12.9 ps
     - pg2_valid to u_hist2/pg_valid
   * - etb, hold at SS
     - +30.7 ps
     - +30.7 ps
     - u_builder.g_stage[0].u_stage.write_addr[5] to the scan input of
       u_builder.g_stage[1].u_stage.write_data[16]
   * - etb, hold at FF
     - +10.2 ps
     - +10.2 ps
     - u_builder.u_tblout.beat_next[4] to u_builder.u_tblout.u_ram1.u_macro/addr_in[5]
   * - etb_hist, setup at SS
     - +58.4 ps
     - +26.4 ps
     - pg_valid to beat_data[36]
   * - etb_hist, hold at FF
     - +11.4 ps
     - +11.4 ps
     - pg_data[14] to beat_data[14]

The project's own timing of both levels flat, on the layout flow's extraction, is tighter
inside the top at 1.3 GHz than the sign-off command, which extracts the layout again. It
reads +5.7 ps of setup at SS from u_builder.u_tans.arrive_index[2] to
u_builder.u_tans.item_length[0][3] (run own-checks-4), a path that the sign-off run times at
+25.0 ps (run etb_1300-signoff-1), and release 1.2 reads both the same. Of the 19.3 ps,
11.4 ps come from the flow's timer, which takes the three inputs of an OA332 gate that
share one net as switching together, and 7.9 ps from the flow's extraction, which gives
7.9% more capacitance than sign-off's on the same layout (run tans-gap-1). The chip's own
timing on the hand-off views and SPEF sees the flow's extraction.


Resets
======

rst_n (clk) and apb_rst_n (apb_clk) are active low and asynchronous at the pins, and each
enters its own synchronizer. Either may be asserted alone, and no order is required between
them at assertion or at release. From release 1.4 software can also reset the clk domain
through CTRL.CORE_RST, and the core leaves reset at a known edge after power-up only when
rst_n is released after apb_pready rises (section Boot). rst_n is also timed like a scan pin
(40% of the clk period as input delay), because in the shift mode it reaches the reset
leaves through the synchronizer's bypass.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Reset
     - Minimum length
     - While asserted
     - After release
   * - rst_n
     - 16 clk edges, with clk running (13.3 ns at 1.2 GHz, 12.3 ns at 1.3 GHz)
     - pgN_ready and tbl_valid fall at the fifth clk edge, and no ingest or table transfer
       completes after it. Pages, drains, staged pages and tables are discarded. The row
       bus and the APB port carry on, STATUS.CORE_RESET reads 1 and
       EVENTS.CORE_RESET_SEEN is set.
     - The partitions clear their histograms with pgN_ready low, and pgN_ready can rise at
       the 70th edge. Page numbers start again from 0.
   * - apb_rst_n
     - 4 apb_clk edges, with apb_clk running
     - apb_pready falls at the third apb_clk edge and CTRL and EVENTS clear at the fourth. The core
       keeps running, and a BIST run that has started ends without an acknowledge.
     - The first APB transfer can complete at the fourth edge.
   * - CTRL.CORE_RST (release 1.4)
     - a write of 1 and a later write of 0, at least 20 ns apart (23 clk edges at 1.2 GHz,
       25 at 1.3 GHz)
     - as for rst_n, with the edges counted from the first clk edge after the write of 1,
       or one edge later
     - as for rst_n, counted from the write of 0

The edge counts are given in Colborne-ETB interface, section Resets at the pins, and the
derivation of the minimum lengths in Colborne-ETB specification, section Minimum lengths.
What a software reset does, and its lengths at both grades, are given in Colborne-ETB
interface, section Software core reset.

Boot
----

CTRL.CORE_RST has no reset of its own in release 1.4. It powers up unknown and is cleared
only by the APB reset, at its fourth apb_clk edge. If it powers up 1, it holds the core in
reset until four or five clk edges after that edge, whatever rst_n does. The boot sequence
below releases rst_n after apb_pready rises, when CORE_RST is known to be 0, so the core
leaves reset at the edge that rst_n's release gives.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Result
   * - 1
     - hold apb_rst_n and rst_n low with both clocks running, apb_rst_n for at least 4
       apb_clk edges and rst_n for at least 16 clk edges
     - CTRL and EVENTS clear at the fourth apb_clk edge, CORE_RST included
   * - 2
     - release apb_rst_n and wait until apb_pready rises
     - apb_pready rises at the third apb_clk edge after the release, and CORE_RST reads 0
   * - 3
     - release rst_n
     - the reset leaves rise at the fourth clk edge, and pgN_ready can rise at the 70th
       edge
   * - 4
     - write EVENTS (0x014) = 1, read STATUS until CORE_RESET is 0, and read EVENTS, as
       in the boot step of section BIST
     - EVENTS reads 0, or the step repeats as given there

A board that releases rst_n earlier still works, but the core then leaves reset at rst_n's
release or, if CORE_RST powered up 1, as late as five clk edges after the APB reset's fourth
edge. The APB reset must be applied at every power-up, since nothing
else clears CORE_RST.

Software core reset
-------------------

Firmware resets one block's clk domain, the top units and all four partitions, without the
system's rst_n, for example to abandon a page or a table transfer. The APB unit and the row
bus carry on.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Access
     - Result
   * - 1
     - write CTRL (0x004) = 0x2
     - The core enters reset, and pgN_ready and tbl_valid fall at the fifth or sixth clk
       edge. BIST_REQ is 0 from this write.
   * - 2
     - write CTRL = 0x0
     - The core leaves reset as after an rst_n release. Back to back with step 1 this gives
       23 to 25 clk edges of reset at 1.2 GHz and 25 to 27 at 1.3 GHz, and a later step 2
       gives more.
   * - 3
     - read STATUS (0x008) until bit 2 (CORE_RESET) is 0
     - The core is out of reset. The partitions may still be clearing their histograms
       with pgN_ready low.
   * - 4
     - read EVENTS (0x014)
     - Bit 0 (CORE_RESET_SEEN) reads 1, which confirms the reset. A 0 means that the reset
       was not recorded, as after an APB reset between steps 1 and 4, and the sequence
       starts again.
   * - 5
     - write EVENTS = 1
     - The bit clears.
   * - 6
     - start BIST (section BIST) or traffic
     - A BIST request now runs, because the core has seen BIST_REQ low since it left reset.

Step 3 comes before step 4 because EVENTS.CORE_RESET_SEEN is set only at the third apb_clk
edge after the write of step 1, and a read of EVENTS straight after step 2 can still return
0. STATUS alone cannot confirm the reset, since a reset of 23 to 27 clk edges can fall
between two polls. Software that keeps the core in reset between steps 1 and 2 writes every
other CTRL value with bit 1 set, because each write to CTRL sets both bits. A BIST request
written together with the release (CTRL = 0x1 in step 2) starts nothing, and must be written
to 0 and to 1 again after step 3.

The reset ends every transfer of the clk domain in flight. A beat accepted up to the fifth
or sixth clk edge after step 1 still completes, but it belongs to the state that the reset
discards. Pages in progress, drains, staged pages, the table being built and both buffered
tables are lost, so every page whose table has not fully left on the link is lost with
them. A page encoder told of the reset out of band (Colborne-ETB interface, section Resets
at the pins) can tell from the headers (partition and page number) which tables arrived,
and each page source sends the lost pages again from their first beat once its pgN_ready
rises. A table partly sent on the link ends without tbl_last, and the next beat on
the link is the header of a new table. Page numbers start again from 0, and the builder
serves partition 0 first.


Scan
====

Every flip-flop is a scan flop, and the chains never mix clock domains. In the shift mode
scan_en and scan_mode are 1, both clocks run at 100 MHz, every clock gate is open and the
reset synchronizers are bypassed. In the functional mode both are 0. The kit's scan flop has
an inverting output only, so a chain with an odd number of flops delivers its data
inverted.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 40

   * - scan_in and scan_out bits
     - Clock
     - Flops a chain
     - Contents
   * - 8N to 8N+7
     - clk
     - 110, 111, 111, 111, 110, 111, 111, 111
     - the eight chains of u_histN (N = 0 to 3)
   * - 32 to 38
     - clk
     - 645 each
     - the top's clk registers
   * - 39
     - apb_clk
     - 44 (43 in release 1.1)
     - the APB unit

The 40 chains hold 8,103 flops, as the project's scan check traced them through the final
netlists (run own-checks-eco-1). Chains with 111 and 645 flops invert, and those with 110
and 44 do not. The ECO's flop sits between u_apb.bist_req and u_apb.rst_logic_n, so chain
39 is one flop longer than in release 1.1 and no longer inverts, and test patterns written
for release 1.1 do not apply to it.

The unused spare flops of release 1.3 (section Spare cells) are outside the chains, which
are therefore as in release 1.2. A change that uses a spare flop stitches it into a chain of
its own clock domain, and that chain grows by one flop. Release 1.4 stitches CTRL.CORE_RST
into chain 39, which grows from 44 to 45 flops and inverts again, and the two flops of its
synchronizer into chain 35, which grows from 645 to 647 (Colborne-ETB specification, section
Software core reset). The top's chains then shift 8,106 flops. Test patterns written for
release 1.3 do not apply to those two chains.


BIST
====

Memory BIST runs March C- on all 40 SRAM macros through APB. The register map is in
Colborne-ETB interface, section APB.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Access
     - Result
   * - 1
     - write CTRL (0x004) = 1
     - the core takes BIST_REQ, finishes and drains the pages in progress and sends the
       tables it holds, then tests
   * - 2
     - read STATUS (0x008) until bit 0 (BIST_ACK) is 1
     - the fail registers are valid
   * - 3
     - read STATUS bit 3, BIST_FAIL_HIST (0x00C) and BIST_FAIL_TOP (0x010), and then STATUS
       again
     - a set bit marks a failed macro. The fail registers hold the result only if BIST_ACK
       still reads 1.
   * - 4
     - write CTRL = 0
     - BIST_ACK falls, and the partitions accept pages again
   * - 5
     - read STATUS until bit 0 is 0
     - a new request may be written

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Fail bits
   * - BIST_FAIL_HIST
     - bit 8N+k for the macro of lane k in partition N
   * - BIST_FAIL_TOP
     - bits 3 to 0 for the staging macros 0 to 3, bit 4 the sort list, bit 5 the merge list,
       bits 6 and 7 the table buffers 0 and 1

From an idle block the test takes 3,268 clk cycles (2.72 us at 1.2 GHz, 2.51 us at
1.3 GHz) from the core's taking the request to BIST_ACK. The partitions' engines take 706 of
them (640 for March C-, 64 for the clear that follows and 2 to start) and the top's engine
2,560. These counts were taken on the RTL (run views-1), which release 1.1 does not change.
The request crosses into clk in 2 or 3 clk edges and the acknowledge back into apb_clk in 2
or 3 apb_clk edges. The testbench's polling of STATUS saw BIST_ACK 2.79 us after the write
at 1.2 GHz and 2.57 us at 1.3 GHz (+test=reset_sweep in the bench checks of runs
etb-signoff-9 and etb_1300-signoff-1). Pages in progress and tables still to be sent
lengthen the wait, and there is no time-out. A request that is set when the core leaves
reset starts nothing, and it must be written to 0 and then to 1 once STATUS.CORE_RESET reads
0.

Software must clear EVENTS at boot, since a power-up in which rst_n is released after
apb_rst_n sets CORE_RESET_SEEN, and check it whenever it waits for BIST_ACK:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Access
     - Result
   * - boot
     - write EVENTS (0x014) = 1, read STATUS until bit 2 (CORE_RESET) is 0, read EVENTS
     - EVENTS reads 0 once the core is out of reset. If it reads 1, the core reset again,
       and the step repeats.
   * - 1 to 5
     - the BIST steps above, reading EVENTS and CTRL with each poll of STATUS in step 2.
       CTRL = 0 means that an APB reset withdrew the request, which software writes again.
     - while EVENTS reads 0, no core reset has fallen since it was cleared
   * - re-arm
     - if EVENTS reads 1 while BIST_REQ is held: write EVENTS = 1, read STATUS until
       CORE_RESET is 0, read EVENTS again (and start the re-arm again on 1), write CTRL = 0
       and then CTRL = 1
     - the request is armed again, and step 2 goes on

The testbench runs this sequence after a minimum core reset that 50 polls of STATUS did not
see, and reaches BIST_ACK (+test=bist in the bench checks of runs etb_eco-signoff-1 and
etb_eco_1300-signoff-1). Release 1.1 has no EVENTS register, and its software must make every
core reset last over two apb_clk periods (25 clk edges at 1.2 GHz, 27 at 1.3 GHz) to be sure
that a poll of STATUS sees it.

The project's BIST check on the final netlists of both levels gave the same 706 and 2,560
cycles at both periods (run own-checks-4). It read BIST_ACK 3,310 clk cycles after the write
at 1.2 GHz (2.76 us) and 3,324 at 1.3 GHz (2.56 us), and a stuck bit in each of the 40
macros in turn set that macro's fail bit alone.


Power
=====

Power is standard-cell power at TT (0.70 V, 25 C) from the testbench's activity on the final
netlists of both levels, without the SRAM macros, at each grade (run own-checks-4).

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 12 12

   * - Load
     - Activity
     - 1.2 GHz
     - 1.3 GHz
     - Of full load
   * - full load
     - all four partitions streaming random bytes, tables building, row bus toggling at
       50%
     - 34.18 mW
     - 37.02 mW
     - 100%
   * - idle
     - clocks running, no traffic, no macro enabled
     - 1.40 mW
     - 1.51 mW
     - 4.1%
   * - one partition
     - partition 0 streaming with its tables building, the rest and the row bus idle
     - 7.60 mW
     - 8.23 mW
     - 22.2%

The specification's limits are 15% for idle and 40% for one partition at either grade. The
sign-off command's power at full load, which counts every SRAM macro at its Liberty power
plus its stated draw, is 248.4 mW for the block at 1.2 GHz and 268.8 mW at 1.3 GHz, with
46.64 mW and 50.48 mW for each partition (runs etb-signoff-9, etb_1300-signoff-1,
etb_hist-signoff-9 and etb_hist_1300-signoff-1).

For supply planning an enabled macro draws 1.5 mW (64x64 lane macro), 2.0 mW (256x32 staging
macro) or 3.0 mW (256x64 list and table macros) at 1.2 GHz, which is 68 mW with all 40
enabled, and 1.63, 2.17 or 3.25 mW at 1.3 GHz, which is 73.8 mW. These draws are the
specification's, not measured.


Static drop
===========

The drops of the two levels add. The specification holds their sum to 3% per rail at 1.25
times full load and shares it out at full load as 2.0% at the top and 0.4% in the partition
at 1.2 GHz, and 2.1% and 0.3% at 1.3 GHz (Colborne-ETB specification, section Speed
grades). Two analyses are given. The sign-off command's analysis adds the stated macro draw
to each macro's own Liberty power, which counts a lane macro at 5.5 mW at 1.2 GHz and
6.0 mW at 1.3 GHz. The project's own analysis takes every macro at its stated draw and all
power at 1.25 times full load, and holds each level to its share scaled alike. Each cell
gives the drop on VDD and on VSS.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 10 16 10

   * - Analysis
     - Level
     - 1.2 GHz
     - Limit
     - 1.3 GHz
     - Limit
   * - sign-off command, full load (runs etb-signoff-9, etb_1300-signoff-1)
     - etb
     - 1.80%, 1.67%
     - 2.0%
     - 1.95%, 1.81%
     - 2.1%
   * - sign-off command, full load (runs etb_hist-signoff-9, etb_hist_1300-signoff-1)
     - etb_hist
     - 0.20%, 0.23%
     - 0.4%
     - 0.22%, 0.25%
     - 0.3%
   * - stated macro draws, 1.25 times full load (run own-checks-4)
     - etb
     - 1.41%, 1.53%
     - 2.5%
     - 1.53%, 1.66%
     - 2.625%
   * - stated macro draws, 1.25 times full load (run own-checks-4)
     - etb_hist
     - 0.18%, 0.24%
     - 0.5%
     - 0.20%, 0.26%
     - 0.375%
   * - stated macro draws, 1.25 times full load (run own-checks-4)
     - sum
     - 1.59%, 1.77%
     - 3%
     - 1.73%, 1.92%
     - 3%

At the top both analyses use the bump model of section Supply. The partition's analyses
take its M5 supply pins as ideal.


Row bus
=======

The row bus passes from the west edge to the east edge through two 513-bit register stages
(1,026 flops). The 512 data flops of each stage stand in the wide free column near its end
of the south band (x = 14.8 to 44.8 um and 253.3 to 283.3 um, run etb-route-3).
row_out_valid and row_out_data follow row_in_valid and row_in_data exactly two clk edges
later. The bus has no ready and no reset, so it keeps passing rows while either reset is
asserted. After power-up and after scan shift the chip drives row_in_valid low for two clk
edges before it relies on row_out_valid.

The row-bus flops stand outside the block's idle gating. Each stage's 512 data flops are
gated only by that stage's input valid, and the two valid flops run on the free clock every
cycle. The bus therefore draws power whenever the scan engine sends rows, whatever the rest
of the block is doing. That power is part of the full-load figure, in which the bus toggles
at 50%, and the idle and one-partition figures have the bus idle. It is not measured on its
own.


Spare cells
===========

Both levels carry groups of spare cells, so that a change after tapeout can be made in
metal alone. A group holds two SDFHx1 scan flops, an ICGx1 clock gate, two each of INVx1,
BUFx2, NAND2xp5 and NOR2xp33, and one each of AND2x2, OR2x2, AO22x1, OA22x2 and XOR2xp5,
all RVT, with two TIELOx1 tie cells. Every input of an unused spare, clock pins included, is
on one of its group's two tie nets, and its outputs are open, so it draws leakage only and
is no sink of a clock tree. The spacing rule asks that every functional register of a
level lie within 20 um (Manhattan) of the centre of a whole group of that level, a group
none of whose spares is used. Every register of the partition does, up to 18.68 um. At
the top, 122 of 4,559 registers do not: the 37 in the north strip, which holds no group,
and 85 in the band's crowded columns, up to 36.23 um away (run own-checks-spare-1). A fix
there takes a spare from farther away. Colborne-ETB specification, section Spare cells,
gives the names, the spacing rule and where groups may stand.

The tables below give the location and contents of every group. They are generated from the
spare databases by scripts/spare_groups.py --table and are regenerated rather than edited.
The partition's groups are given in its own coordinates and are the same in u_hist0 to
u_hist3. In the top they lie at those coordinates plus the partition's origin (Colborne-ETB
specification, section Outline).

Partition groups
----------------

.. include:: spare_groups_etb_hist.rst

Top groups
----------

.. include:: spare_groups_etb.rst

Top groups after release 1.4
----------------------------

Release 1.4 uses three spares of spare_etb_14 and eight of spare_etb_25, which are no longer
whole. The other 32 groups are as in release 1.3.

.. include:: spare_groups_etb_metal.rst

Masks changed by release 1.4
----------------------------

Release 1.4 changes the top's wiring and vias from M2 to M7 and V1 to V6. Every other
layer is release 1.3's, M1 included. The table is written by scripts/gds_layers.py
(make mask-list) from a layer-by-layer comparison of the two releases' GDS files, and is
regenerated rather than edited. The partitions' GDS is release 1.3's.

.. include:: masks_etb_metal.rst

Metal-only changes
------------------

A change that uses spares keeps every cell and every fill cell where it is, and alters only
wires and vias. A change in the partition applies to all four copies, since they share one
layout.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Run scripts/spare_groups.py on the database to change, take the whole group nearest
       the logic to change, and choose in it an unused spare of the kind needed. An unused
       spare is found by its connections (every input on a spare tie net, no load on any
       output), never by its name.
   * - 2
     - Disconnect the inputs that the function needs from the tie net and connect them to
       their nets. A flop's CLK goes to a leaf of its clock, its SE to the scan enable of the
       flops around it, and its SI into a chain of the same clock domain between two flops,
       whose successor's scan input then takes the new flop's QN. Inputs that the function
       does not need stay on the tie net.
   * - 3
     - Connect the spare's output to its loads. The spare keeps its name.
   * - 4
     - Route only the touched nets: the new nets, the nets that gained or lost a pin, and
       the tie nets that lost inputs. Every other net is held as the spare stage holds it,
       detached and standing as special wiring while the router runs and put back unchanged
       afterwards, and a DRC check with the held wires back must find nothing. The spare
       stage left two clear M2 tracks over every spare input for the landing.
   * - 5
     - Sign the change off in a new configuration for each changed level and each grade.
       Its [frozen] table starts from the database before the change, keeps base_layers
       (the same cells in the same places, fill included) and names each changed cell in
       its exceptions with its reason.
   * - 6
     - Run the scan check, the spacing check and the group listing again. The used spare is
       then a functional cell to the scan check, and its group no longer counts as whole.
       Then run the whole sign-off at both grades.

The steps were tried on a copy of the top's spare database, in which a spare flop was put on
an apb_clk leaf and into the APB chain, fed by spare gates (run metal-trial-1). The trial is
not part of any release. Release 1.4 follows the same steps on release 1.3's top for the
software core reset (Colborne-ETB specification, section Software core reset).


Hand-off views
==============

``make handoff`` writes the views of each level from its final database, release 1.4's
metal-only top (build/etb_metal/10_metal) for etb and release 1.3's spare partition
(build/etb_hist_spare/8_spare) for etb_hist, into
build/handoff/etb/ and build/handoff/etb_hist/, with NAME standing for etb or etb_hist. The netlists, GDS and
parasitics hold the spare and tie cells, which carry no logic. For the chip's own
timing the etb views are enough. For a flat run across the hierarchy, the etb_hist netlist
and parasitics are read for each of u_hist0 to u_hist3.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents and limits
   * - layout
     - NAME.gds
     - The merged layout, the top with its four partitions. The kit's SRAM macros have no
       layout, so their cells are empty.
   * - abstract
     - NAME.lef
     - Outline, pins, supply pins and a full obstruction (M1 to M9 for etb, M1 to M5 for
       etb_hist).
   * - timing
     - NAME.ss.lib, NAME.tt.lib, NAME.ff.lib
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a
       session with its corner alone, from the functional constraints without their
       driving cells. scan_en and scan_mode have no arcs, since they are constant in that
       mode. One set serves both grades. The views are timed with the 5% OCV derate that
       every other cell gets.
   * - netlist
     - NAME.v
     - The final netlist with the scan chains stitched. It also holds the tap, fill and
       decap cells, which have no timing view.
   * - parasitics
     - NAME.ss.spef, NAME.tt.spef, NAME.ff.spef
     - The kit has one set of extraction rules, so the three files hold the same extraction.
   * - constraints
     - NAME.func.sdc (1.2 GHz), NAME_1300.func.sdc (1.3 GHz), NAME.shift.sdc
     - The functional mode's once for each grade and the shift mode's once, since that mode
       takes no grade. Each is written out from a timed session at SS, so that each budget
       names its reference register and the files read without the sign-off helper that the
       repository's constraints source. At TT and FF the helper can pick another register
       near the mean. On an earlier layout its clock arrived up to 5 ps after the named
       register's (run views-1), and this has not been measured on the release 1.1 layout.

The partition's timing views were checked against flat timing across the hierarchy at SS,
TT and FF, in the functional mode at each grade and in the shift mode, nine combinations in
all (run own-checks-4). At every port of the four partition copies the top on the
partition's views was within 2.3 ps of flat timing. For hold it was up to 1.5 ps optimistic
at SS, 1.0 ps at TT and 0.5 ps at FF, and for setup at most 0.1 ps. The worst slacks of the
whole top agree within 0.1 ps, among them +5.7 ps of setup at SS at 1.3 GHz and +11.1 ps of
hold at FF. These figures rest on the views and are estimates. On an earlier layout a view
timed without the 5% derate on the partition copies read about 22 ps optimistic for hold at
SS (run views-1). This has not been measured on the release 1.1 layout. The top's own views
were not compared in this way. The clock-to-output of every view is its own corner's, as
written.


1.4 GHz die
===========

Release 2.0 is a separate die for DDR5-5600 channels. Its clk runs at 1.4 GHz (0.714 ns),
half the channel's 2.8 GHz command clock. Its function, register map, resets and boot
sequence are release 1.4's, and both levels are laid out anew at 0.714 ns (Colborne-ETB
specification, section 1.4 GHz derivative). Both levels sign off at 0.714 ns (runs
etb_hist_1400-signoff-1 and etb_1400-signoff-1), and the project's checks pass on them (run
own-checks-1400-1). Release 2.0 is commit c7b5ccc: make signoff from a clean checkout of
it rebuilt releases 1.1 to 1.4 and 2.0 with byte-identical GDS and signed off all fourteen
configurations (run clean-signoff-8).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Channel
     - clk
     - Die
     - Sign-off configurations
   * - DDR5-4800
     - 1.2 GHz (0.833 ns)
     - release 1.4's
     - etb_metal, etb_hist_spare
   * - DDR5-5200
     - 1.3 GHz (0.769 ns)
     - release 1.4's
     - etb_metal_1300, etb_hist_spare_1300
   * - DDR5-5600
     - 1.4 GHz (0.714 ns)
     - release 2.1's (section Release 2.1, the 1.4 GHz die with its power recovered);
       release 2.0's stays buildable as the fallback
     - etb_1400_lp, etb_hist_1400_lp; release 2.0's etb_1400, etb_hist_1400

Slot, outline and pins
----------------------

The die takes release 1.4's slot, with its outline of 298.08 by 149.04 um and the
partitions in their released places. Every signal pin keeps release 1.4's edge, layer and
position with no exception, so a chip keeps its routing to the block, and a comparison of
the two abstracts fails on any difference (make check-pins-1400: both levels equal to the
released abstracts, 123 and 1,530 pins). apb_pwdata[1] therefore keeps its
pin at the south-west corner (section Pins), where release 1.0 placed the pins that had no
load, and its input buffer stands beside the pin, as every other input's does. A die that
moved the pin would leave CTRL.CORE_RST's data undriven in a chip that keeps its routing.

The bumps are those of section Supply. The top's grid gains metal below M8 where its drop
peaked, and its M8 and M9 stay as released, so the supply pins are release 1.4's too. The
top reads 1.84% (VDD) and 1.92% (VSS) of static drop at full load and the partition 0.23%
and 0.27%, within shares of 2.1% and 0.3%.

Clocks, budgets and resets
--------------------------

apb_clk, the shift mode, uncertainty and the loads and drivers of section Clocks and port
budgets are unchanged. The top's budgets at 0.714 ns are these:

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 20

   * - Ports
     - Clock
     - Delay
     - Budget
   * - pgN_data, pgN_valid, pgN_last, and pgN_ready
     - clk
     - both
     - 356 ps
   * - tbl_ready, and tbl_data, tbl_valid, tbl_last
     - clk
     - both
     - 287 ps
   * - row_in_data, row_in_valid, and row_out_data, row_out_valid
     - clk
     - both
     - 321 ps
   * - rst_n, scan_en, scan_mode, scan_in[38:0], and scan_out[38:0]
     - clk
     - both
     - 285.6 ps
   * - apb_* (apb_rst_n included), scan_in[39] and scan_out[39]
     - apb_clk
     - both
     - 4 ns

The top's port registers must see their clock within 35.7 ps (5% of the period) of the
mean arrival. At SS, clk reaches the top's port registers at a mean of 427 ps, the farthest
12.3 ps from it, and apb_clk at 102 ps (run etb_1400-signoff-1). rst_n's
minimum of 16 clk edges is 11.4 ns. A write pair to CTRL.CORE_RST 20 ns apart holds the
core in reset for at least 27 clk edges, and for at least 13 when an APB reset cuts it
short.

For IR an enabled macro draws 1.75 mW (64x64), 2.34 mW (256x32) or 3.5 mW (256x64), which
is 79.4 mW with all 40 enabled. The drop shares are 2.1% at the top and 0.3% in the
partition. The scan chains keep their pins and clock domains, but they are stitched anew on
the new placement, so test patterns written for release 1.4 do not apply.

Hand-off views of the 1.4 GHz die
---------------------------------

``make handoff`` also writes the 1.4 GHz die's views of both levels, from the final
databases build/etb_1400/7_eco and build/etb_hist_1400/7_eco, into build/handoff/etb_1400/
and build/handoff/etb_hist_1400/. The files are named as in section Hand-off views, with
NAME standing for etb or etb_hist, because the die's layouts keep those cell names so that
the chip's netlist takes either die. The functional constraints come once, as
NAME_1400.func.sdc, with clk at 714 ps, and the shift mode's as NAME.shift.sdc. The SPEF
is the flow's extraction, one file for each corner as in section Hand-off views.

Spare groups of the 1.4 GHz die
-------------------------------

Both levels carry groups with the contents, tie-off and names of section Spare cells. They
are placed with the logic, and every functional register of either level must lie within
20 um of a whole group. At the top this can hold because the north strip holds no register
(Colborne-ETB specification, section Spares, outline and grid at 1.4 GHz). A metal-only
change follows the steps of section Metal-only changes. The tables below are generated from
release 2.0's final databases by scripts/spare_groups.py --table and are regenerated rather
than edited. The partition's groups are given in its own coordinates, as in section Spare
cells.

Partition groups of the 1.4 GHz die
-----------------------------------

.. include:: spare_groups_etb_hist_1400.rst

Top groups of the 1.4 GHz die
-----------------------------

.. include:: spare_groups_etb_1400.rst

Release 2.1, the 1.4 GHz die with its power recovered
=====================================================

Release 2.1 replaces release 2.0 as the DDR5-5600 die. It keeps release 2.0's function,
register map, ports, outline, pins, clocks, budgets, bumps and supply pins, so a chip takes
it in release 2.0's slot with no change (make check-pins-lp: both levels equal to the
released abstracts, 123 and 1,530 pins). Its layouts are new, so its scan chains are
stitched anew and release 2.0's test patterns do not apply. Both levels sign off at 0.714
ns (runs etb_hist_1400_lp-signoff-2 and etb_1400_lp-signoff-3). Release 2.1 is commit
fa46704: make signoff from a clean checkout of it rebuilt releases 1.1 to 2.1 with
byte-identical GDS and signed off all sixteen configurations (run clean-signoff-9).

Power
-----

Standard-cell power at TT and 0.714 ns, from the project's power check over the bench's
windows (runs own-checks-1400-1 and own-checks-lp-1); sign-off's own power includes the
macros and averages its whole workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - Limit
   * - full load
     - 40.598 mW
     - 32.258 mW
     - 37.0 mW
   * - clock network, registers, other logic, leakage at full load
     - 8.908, 12.487, 19.092, 0.110 mW
     - 6.695, 7.785, 17.658, 0.119 mW
     -
   * - idle
     - 1.822 mW (4.5%)
     - 1.618 mW (5.0%)
     - 1.822 mW and 15%
   * - one partition streaming
     - 9.062 mW (22.3%)
     - 7.026 mW (21.8%)
     - 9.062 mW and 40%
   * - sign-off's power, partition and top, with macros
     - 54.308 and 289.611 mW
     - 53.224 and 284.42 mW
     - release 2.0's
   * - static drop, top (sign-off)
     - 1.84% VDD, 1.92% VSS
     - 2.03% VDD, 1.71% VSS
     - 2.1%
   * - summed drop at 1.25 times full load, stated macro draws
     - 2.11%
     - 1.97%
     - 3%

For IR the macros' stated draws are release 2.0's (section 1.4 GHz die). The top's drop
peak moved from the band's west end on VSS to its bottom rows at x = 151 um on VDD, under
the row bus's repeaters.

Hand-off views of release 2.1
-----------------------------

``make handoff`` also writes release 2.1's views of both levels, from the final databases
build/etb_hist_1400_lp/7_eco and build/etb_1400_lp/8_recover, into
build/handoff/etb_hist_1400_lp/ and build/handoff/etb_1400_lp/, with the file names of
section Hand-off views of the 1.4 GHz die. The partition's timing views were each written
in a session with one corner loaded.

Spare groups of release 2.1
---------------------------

Both levels carry groups as in section Spare groups of the 1.4 GHz die, placed anew with
the logic: 11 in each partition and 41 at the top, every functional register within 16.42
and 19.22 um of a whole group (run own-checks-lp-1). The tables are generated from release
2.1's final databases by scripts/spare_groups.py --table (make spare-tables-lp).

Partition groups of release 2.1
-------------------------------

.. include:: spare_groups_etb_hist_1400_lp.rst

Top groups of release 2.1
-------------------------

.. include:: spare_groups_etb_1400_lp.rst


Releases 1.5 and 2.2, the fail registers through a core reset
==============================================================

In every release before 1.5 and 2.2 a core reset, by rst_n or by CTRL.CORE_RST, clears
BIST_FAIL_HIST and BIST_FAIL_TOP one clk edge after it clears the acknowledge, while the APB
unit still reads STATUS.BIST_ACK = 1 for up to two more apb_clk edges. A read of STATUS or of
a fail register in that window finds a part with a failing macro passing, and a read of
STATUS placed straight after a write of CTRL = 0x3 always lands in it. Releases 1.5 and 2.2
give the fail registers no reset (Colborne-ETB specification, section BIST sequencer): they
load at the edge that leaves CHECK outside reset, so they hold the run's result for as long
as STATUS reads BIST_ACK = 1. Software needs no change. On the earlier releases the BIST
steps of section BIST can still read a failing part as passing when a core reset falls
between step 2 and the end of step 3.

Release 1.5 is release 1.4's die for DDR5-4800 and DDR5-5200 channels and release 2.2 is
release 2.1's for DDR5-5600 channels. Each is changed on its final top database in metal
alone (failvec/fail_hold.tcl): the BIST unit's load enable of the fail registers, CHECK or
rst_logic_n low, becomes CHECK and rst_logic_n through a spare AND2 and a spare inverter of
the group nearest to it, spare_etb_09 on release 1.5 and spare_etb_17 on release 2.2. On
release 1.5 the enable's reset term is tied low by the group's tie cell, and on release 2.2
the AND2 takes the place of the enable's OR2, which stays in place with its output open.
No cell is added, removed, resized or moved, and five nets are routed with every other wire
held. The partitions, pins, abstracts, outlines and clock trees are those of releases 1.4
and 2.1, and the used group is no longer whole.

Masks changed by releases 1.5 and 2.2
-------------------------------------

Release 1.5 changes the top's wiring and vias from M2 to M7 and V1 to V6, and release 2.2
from M2 to M5 and V1 to V4. Every other layer, M1 included, is that of the release that
each mends. The tables are written by scripts/gds_layers.py (make failvec-masks).

.. include:: masks_etb_failvec.rst

.. include:: masks_etb_1400_failvec.rst

Hand-off views of releases 1.5 and 2.2
--------------------------------------

``make handoff`` also writes the top's views of both releases, from
build/etb_failvec/11_failvec and build/etb_1400_failvec/9_failvec, into
build/handoff/etb_failvec/ and build/handoff/etb_1400_failvec/, with the file names of
section Hand-off views and section Hand-off views of the 1.4 GHz die. Each die keeps its
partition's views: release 1.3's in build/handoff/etb_hist/ for release 1.5 and release
2.1's in build/handoff/etb_hist_1400_lp/ for release 2.2. The top's abstract equals that
of the release it mends.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Release
     - Commit
     - Contents
   * - 1.0
     - 722bac1
     - Both levels laid out at 0.833 ns and signed off at 1.2 GHz.
   * - 1.1
     - 2284b24
     - One layout implemented at 0.769 ns and signed off at 1.2 GHz and 1.3 GHz.
   * - 1.2
     - 8700e8b
     - Release 1.1 with the core-reset event ECO on the top, signed off at both grades.
   * - 1.3
     - 4819e8a
     - Release 1.2 with spare-cell groups on both levels.
   * - 1.4
     - 8c00bf2
     - Release 1.3 with CTRL.CORE_RST on the top, built from spare cells in metal alone.
   * - 2.0
     - c7b5ccc
     - Release 1.4's function laid out anew at 0.714 ns, a separate die for DDR5-5600
       channels in release 1.4's slot, outline and pins.
   * - 2.1
     - fa46704
     - Release 2.0 with its standard-cell power recovered, both levels laid out anew in
       release 2.0's outline and pins; the DDR5-5600 die in release 2.0's place.
   * - 1.5
     - 93376b2
     - Release 1.4 with the fail registers kept through a core reset, in metal alone; the
       DDR5-4800 and DDR5-5200 die.
   * - 2.2
     - 93376b2
     - Release 2.1 with the fail registers kept through a core reset, in metal alone; the
       DDR5-5600 die.

Each release is built from its own commit: ``git checkout 2284b24`` for release 1.1 (or
722bac1 for release 1.0) in a clean clone and ``make signoff`` rebuild that release's
layouts from its committed files and run its sign-off. The checkout of release 1.2
(``git checkout 8700e8b``) holds release 1.1's RTL, constraints and layout scripts
unchanged, so ``make gds-etb`` there still builds release 1.1's top, and
``make gds-etb_eco`` builds release 1.2's on top of it. The hand-off views of release 1.2
differ from release 1.1's only in the top's GDS, netlist, parasitics and timing views. The
abstract and the pins are the same.

The checkout of release 1.3 (``git checkout 4819e8a``) holds releases 1.1 and
1.2 unchanged, and ``make spare-etb_hist`` and ``make spare-etb`` build its spare databases
on top of them. There ``make signoff`` builds releases 1.1, 1.2 and 1.3 and runs all ten
configurations (run clean-signoff-5).

The checkout of release 1.4 (``git checkout 8c00bf2``) holds releases 1.1 to 1.3 unchanged,
and ``make metal-etb`` builds release 1.4's top on release 1.3's spare top. There ``make
signoff`` builds releases 1.1 to 1.4 and runs all twelve configurations (run
clean-signoff-6). The hand-off views of release 1.4 differ from release 1.3's only in the
top's GDS, netlist, parasitics and timing views. The abstract, the pins and the partition
are release 1.3's.

The checkout of release 2.0 (``git checkout c7b5ccc``) holds releases 1.1 to 1.4 unchanged
but for the constraints' added 1400 case, which leaves their layouts byte-identical, and
``make derivative-layouts`` builds release 2.0's two levels at 0.714 ns. There ``make
signoff`` builds releases 1.1 to 1.4 and 2.0 and runs all fourteen configurations (run
clean-signoff-8). Release 2.0's views are a separate die's: its abstracts equal release
1.4's in outline and every pin, and its GDS, netlists, parasitics and timing views are its
own.


The checkout of releases 1.5 and 2.2 (``git checkout 93376b2``) holds every earlier release
unchanged, and ``make failvec-layouts`` builds both changed tops on the final top databases
of releases 1.4 and 2.1. There ``make signoff`` builds every release and runs all nineteen
configurations; no clean-checkout run of it was made at this commit. The hand-off views of
release 1.5 differ from release 1.4's, and those of release 2.2 from release 2.1's, only in
the top's GDS, netlist, parasitics and timing views.
