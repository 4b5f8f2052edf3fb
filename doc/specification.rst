==========================
Colborne-ETB specification
==========================

Colborne-ETB builds the entropy-coding tables for one DDR5 channel of a columnar database
accelerator, which holds eight of these blocks. Four histogram partitions count the byte
values of four columns' pages. At the end of each page a partition sends its 256 counts to
the table-building top, which sorts them, derives canonical Huffman code lengths limited to
11 bits by package-merge, normalizes the counts to a 2,048-state tANS table and streams the
finished table to the page encoder. The block is built in ASAP7 and runs at half the
channel's command clock, so 32 bytes a cycle match the channel's bandwidth. It comes in two
speed grades on one layout, 1.2 GHz for DDR5-4800 channels and 1.3 GHz for DDR5-5200
channels. Release 2.0 adds a 1.4 GHz derivative for DDR5-5600 channels, a die of its own
with the same function, outline and pins (section Speed grades). The block also carries the
scan engine's 512-bit row bus from its west edge to its east edge.

The ports, registers and protocols are specified in Colborne-ETB interface, and the table
algorithms in Colborne-ETB table algorithms.


Data flow
=========

A page arrives on its partition's 64-bit ingest port, one beat of eight bytes a cycle.
Byte k of a beat goes to lane k, which keeps a 256-bin, 16-bit histogram in its own 64x64
register-file macro and updates it by read-modify-write. After the last beat the partition
drains its lanes. A reduction tree adds each bin over the eight lanes and sends the 19-bit
count on the count link to the top, where a staging unit writes it into that partition's
256x32 staging macro at the symbol's address.

The builder takes staged pages in round-robin order. It sorts the present symbols by
count, runs package-merge to get the code lengths, and then derives the normalized counts,
the canonical codes and the starting states. The table is written into one of two table
buffers. While the table link streams a finished table from one buffer, the next table is
built in the other.

The row bus passes through two register stages in the top and shares nothing with the
table path.


Levels and units
================

The partition is hardened once and placed four times in the same orientation (R0). The
cell counts of both levels are given in section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - etb
     - 1
     - 4 fakeram7_256x32 (staging), 4 fakeram_256x64 (sort list, merge list, table
       buffers 0 and 1)
   * - partition
     - etb_hist
     - u_hist0 to u_hist3
     - 8 fakeregfile_64x64 (one a lane)

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Level
     - Function
   * - etb_hist
     - partition
     - ingest, drain and clear sequencing, partition clock gate
   * - etb_hist_lane (LANES)
     - partition
     - one lane's histogram with forwarding
   * - etb_hist_reduce
     - partition
     - sums a bin over the lanes into a 19-bit count
   * - etb_hist_bist
     - partition
     - March C- on the partition's lane macros
   * - etb_reset
     - top
     - reset synchronizers and reset tree of both domains, and from release 1.4 the
       synchronizer of CTRL.CORE_RST
   * - etb_builder
     - top
     - holds the staging units, the builder units, the table output and the top's 8 macros
   * - etb_stage (4)
     - top, in etb_builder
     - stages one partition's counts, sums the page total, counts present symbols, numbers
       the page and offers it to the builder
   * - etb_sort
     - top, in etb_builder
     - loads a staged page and sorts the present symbols by merge sort
   * - etb_presence
     - top, in etb_builder
     - the presence vector of the page being built, recorded during the load
   * - etb_pmerge
     - top, in etb_builder
     - package-merge over 11 levels and the selection that gives the code lengths
   * - etb_tans
     - top, in etb_builder
     - normalized counts, in sorted order
   * - etb_canon
     - top, in etb_builder
     - canonical codes, starting states and table entries, in symbol order
   * - etb_tblout
     - top, in etb_builder
     - the two table buffers and the table link
   * - etb_rowbus
     - top
     - two 513-bit register stages of the row bus
   * - etb_apb
     - top
     - APB registers and their crossings (apb_clk)
   * - etb_bist
     - top
     - runs March C- on the top's macros and sequences the partitions' engines


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - Clock
     - Pin
     - Period in func
     - Period in shift
     - Domain
   * - clk
     - clk
     - set by the speed grade
     - 10 ns
     - everything except the APB unit
   * - apb_clk
     - apb_clk
     - 10 ns (100 MHz)
     - 10 ns
     - APB unit, asynchronous to clk

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 30 34

   * - Mode
     - scan_en
     - scan_mode
     - Reset synchronizers
     - Clock gates
   * - func
     - 0
     - 0
     - in use
     - follow their enables
   * - shift
     - 1
     - 1
     - bypassed
     - held open through their test enable

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Setup and hold are closed at
SS (0.63 V, 100 C) with 5% OCV on extracted parasitics, and hold also at FF (0.77 V, 0 C).
The macros have a typical view only, so their delays carry a 10% derate and every figure
that rests on them is an estimate. Capture cycles of scan test run with scan_en low at the
shift period.

Signals cross between clk and apb_clk only through etb_sync (two flops, no reset) or as
data that a synchronized level qualifies. The BIST fail bits are the only such data, and
they are stable while the synchronized acknowledge is high.


Speed grades
============

The block has two speed grades, which share one netlist and one layout, as one die is
binned at two speeds. The 1.2 GHz grade serves DDR5-4800 channels and the 1.3 GHz grade
DDR5-5200 channels, whose 2.6 GHz command clock it halves. The layout is implemented at
0.769 ns, and the sign-off of each grade runs on that one layout. Release 2.0 adds a
1.4 GHz derivative for DDR5-5600 channels, whose 2.8 GHz command clock it halves. It is a
separate die, laid out anew at 0.714 ns in release 1.4's outline and pin plan (section
1.4 GHz derivative). DDR5-4800 and DDR5-5200 channels keep release 1.4's die, and
DDR5-5600 channels use the 1.4 GHz die. Each grade and the derivative have their own
sign-off configurations and their own design descriptions, which state the clk period,
since the sign-off command runs the testbench at the period that the description states.
The functional constraints of both levels take the grade from ETB_GRADE (1200, 1300 or
1400) and stop with an error without it.

Only clk's period and the figures below differ between the two grades and the 1.4 GHz die.
apb_clk, the shift mode, uncertainty, OCV, the corners, the routing layers, the outline, the
power and SLVT targets, the drop limit of 3% per rail at 1.25 times full load and the
minimum reset lengths in edges (section Minimum lengths) are the same for all three. Every
figure counted in cycles is the same at both grades, and on the 1.4 GHz die as long as no
RTL patch of release 2.0 changes it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 GHz
     - 1.3 GHz
     - 1.4 GHz die
   * - channel
     - DDR5-4800
     - DDR5-5200
     - DDR5-5600
   * - layout implemented at
     - 0.769 ns, shared
     - 0.769 ns, shared
     - 0.714 ns, its own
   * - clk period in func
     - 0.833 ns
     - 0.769 ns
     - 0.714 ns
   * - nominal ingest, 32 bytes a cycle
     - 38.4 GB/s
     - 41.6 GB/s
     - 44.8 GB/s
   * - sign-off configurations
     - etb, etb_hist
     - etb_1300, etb_hist_1300
     - etb_1400, etb_hist_1400
   * - etb page ingest (pgN_data, pgN_valid, pgN_last, pgN_ready)
     - 415 ps
     - 383 ps
     - 356 ps
   * - etb table link (tbl_data, tbl_valid, tbl_last, tbl_ready)
     - 335 ps
     - 309 ps
     - 287 ps
   * - etb row bus (row_in_*, row_out_*)
     - 375 ps
     - 346 ps
     - 321 ps
   * - etb rst_n, and scan ports on clk in func
     - 333 ps
     - 308 ps
     - 285.6 ps
   * - etb_hist page ingest (pg_data, pg_valid, pg_last, pg_ready)
     - 500 ps
     - 468 ps
     - 456 ps
   * - etb_hist count link, BIST lines and rst_n
     - 400 ps
     - 369 ps
     - 343 ps
   * - etb_hist scan ports in func
     - 333 ps
     - 308 ps
     - 285.6 ps
   * - port skew at the top's port registers, at most
     - 41.65 ps
     - 38.45 ps
     - 35.7 ps
   * - static drop at full load, top
     - 2.0%
     - 2.1%
     - 2.1%
   * - static drop at full load, partition
     - 0.4%
     - 0.3%
     - 0.3%
   * - stated draw of an enabled macro, 64x64, 256x32 and 256x64
     - 1.5, 2.0 and 3.0 mW
     - 1.63, 2.17 and 3.25 mW
     - 1.75, 2.34 and 3.5 mW
   * - longest table interval, 8,192 cycles
     - 6.82 us
     - 6.30 us
     - 5.85 us

The port budgets keep their share of the period (section Port budgets). They are rounded to
the picosecond, except the 40% budgets of the 1.4 GHz die, which are given exactly. The
partition's page ingest budget adds the same 85 ps at both grades, because the north strip's
buffer and its wire are a delay of the layout and do not scale. On the 1.4 GHz die it adds
100 ps, the strip's delay as release 1.4's paths give it (section Page-ingest budget at
1.4 GHz). The port-skew limit is 5% of the period, so it shrinks too, and port registers
take no useful skew at either grade or on the 1.4 GHz die. In release 1.0 the row-bus stage
flops carried both the port skew and the tightest clock-pin slew (57.9 ps against 60 ps at
TT and 32.9 ps of port skew in run etb-signoff-7). With the stages near the band's ends
their leaves are short: the layout of both grades reads 28.8 ps of slew and 28.2 ps of port
skew (runs etb-signoff-9 and etb_1300-signoff-1), and the layout's clock balancing holds
every port register within 30 ps of the mean on extracted wires.

The drop shares still add to 2.4% at full load, which is 3% at 1.25 times full load.
Dynamic power rises with the clock, by 8% from 1.2 to 1.3 GHz, and the drop with it. The
partition read 0.23% at 1.2 GHz (run etb_hist-signoff-6), about 0.25% scaled, so 0.1% of
its share moves to the top, whose 1.86% (run etb-signoff-7) scales to about 2.02%. On the
layout of both grades the top reads 1.95% (VDD) at 1.3 GHz and 1.80% at 1.2 GHz, and the
partition 0.25% (VSS) and 0.23% (runs etb_1300-signoff-1, etb-signoff-9,
etb_hist_1300-signoff-1 and etb_hist-signoff-9). The stated macro draws scale with the clock (1.5 mW x 13/12
is 1.625 mW), and the top's drop takes each partition at the power of the partition's own
sign-off run at the same grade. On the 1.4 GHz die they scale by 14/12, rounded up (2.0 mW
x 14/12 is 2.333 mW, stated as 2.34 mW), and its shares are the 1.3 GHz grade's (section
Spares, outline and grid at 1.4 GHz).

Timing at 1.3 GHz
-----------------

At 0.769 ns every path inside a level has 64 ps less than at 0.833 ns. A path from a port
loses less, because its budget shrinks with the period, and a path that crosses a partition
boundary inside the block loses the whole 64 ps. The release 1.0 layout, read at 0.769 ns,
missed on the paths below. The layout of both grades is implemented at 0.769 ns with SLVT
cells beside LVT and RVT, and meets them without an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path, SS, func, at 0.769 ns
     - Release 1.0 layout
     - Layout of both grades
     - Run
   * - package-merge state to a staging macro's chip enable, top
     - -50.0 ps
     - +104.1 ps
     - etb_1300-signoff-1
   * - lane read data to the reduction tree, partition
     - -33.8 ps
     - +40.3 ps
     - etb_hist_1300-signoff-1
   * - lane read data to the forwarded increment, partition
     - not read
     - +55.5 ps
     - etb_hist_1300-signoff-1
   * - pg_valid to a partition's beat register, flat
     - about -7 ps (scaled)
     - +11.2 ps
     - own-checks-4
   * - a partition's bist_done to the top's BIST unit, flat
     - -31.8 ps
     - +13.0 ps
     - own-checks-4

Bench figures at each grade
---------------------------

The testbench counts in clk cycles and takes the period from its period_ns plusarg. The
sign-off command's bench check (checks lock, design and bench only) of etb and of etb_1300,
on the RTL frozen at commit d65bff0, passed all twelve runs at each period and gave the
figures below from +test=workload, except the acknowledge time, which +test=reset_sweep
measures by polling STATUS. The bench check of etb_hist_1300 ran the same twelve runs at
0.769 ns and passed with the same figures. Every figure counted in cycles is equal at both
periods.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 0.833 ns
     - 0.769 ns
     - 0.714 ns
   * - FIGURE table_interval_cycles (limit 8,192)
     - 7,383 (6.15 us)
     - 7,383 (5.68 us)
     - 7,383 (5.27 us)
   * - FIGURE build_cycles
     - 7,379
     - 7,379
     - 7,379
   * - FIGURE table_out_cycles
     - 285
     - 285
     - 286
   * - FIGURE page_gap_cycles
     - 263
     - 263
     - 263
   * - sustained ingest, 31.75 bytes a cycle (section Throughput)
     - 38.1 GB/s
     - 41.3 GB/s
     - 44.5 GB/s
   * - power window of the workload run, 23,999 cycles
     - 405.254 to 20,396.421 ns
     - 379.501 to 18,834.732 ns
     - 358.071 to 17,493.357 ns
   * - BIST_ACK seen after the request is written, from idle
     - 2,790 ns
     - 2,570 ns
     - 2,390 ns

The whole sign-off runs of both grades (runs etb_hist-signoff-9, etb_hist_1300-signoff-1,
etb-signoff-9 and etb_1300-signoff-1) gave the same figures. The column of 0.714 ns is
release 2.0's, from its sign-off runs (etb_hist_1400-signoff-1 and etb_1400-signoff-1),
with the acknowledge time from run derivative-bench-1. table_out_cycles is a mean over a
random tbl_ready pattern, and moves by a cycle with the period.

1.4 GHz derivative
------------------

Release 2.0 is the die for DDR5-5600 channels. Its clk runs at 1.4 GHz (0.714 ns), so 32
bytes a cycle match the channel's 44.8 GB/s. The function is release 1.4's, EVENTS and
CTRL.CORE_RST included. It is synthesized from copies of the RTL to which release 1.2's and
release 1.4's patches are applied, the same sources that are release 1.4's reference for
equivalence. Both levels are laid out anew at 0.714 ns in release 1.4's outline, a die of
298.08 by 149.04 um with the partitions of 68.256 by 86.40 um in their released places (R0)
and 6.048 um channels. Every signal pin keeps its released edge, layer and position, the
top's as in release 1.4 and the partition's as in release 1.3, so that a chip keeps its
slot, its bumps and its routing to the block. No figure of releases 1.1 to 1.4 changes.

An RTL change that 0.714 ns needs is a further patch on the copies, with its reason from a
placed or routed timing report. A patch keeps the function, the interface and the table
interval within 8,192 cycles, and the patched testbench checks it. The released RTL and
patches stay as they are.

The configurations etb_hist_1400 and etb_1400 sign the die off, with design descriptions
that state clk at 0.714 ns. They have no [frozen] table, because the layout is new, and
their equivalence check compares the layout with the patched RTL. Release 2.0 needed no
RTL patch, and its bench figures are those of section Bench figures at each grade.

The minimum reset lengths in edges are those of section Minimum lengths. At 0.714 ns they
give the figures below, derived from the period in the same way as in section Software core
reset.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Figure at 0.714 ns
     - Length
   * - rst_n, 16 clk edges
     - 11.4 ns, 1.4 ns over one APB period
   * - fewest edges over one APB period, for STATUS.CORE_RESET and EVENTS
     - 15 edges (10.71 ns)
   * - CTRL.CORE_RST write pair, 1 for 20 ns (28.01 periods)
     - 27 to 29 edges
   * - write at the third edge of an APB reset, CORE_RST 1 for 10 ns (14.01 periods)
     - 13 to 15 edges
   * - fewest edges over two APB periods, for a poll of STATUS
     - 29 edges
   * - need of the reset tree and the clock gates
     - 2 edges

16 edges of rst_n still exceed one APB period, so the minimum stays 16 edges. A write pair
gives at least 27 edges, over the minimum and over one APB period but not always over two,
so software reads EVENTS to learn of a software reset, as on release 1.4's die. A write that
an APB reset cuts short gives at least 13 edges, under the minimum but over the 2 edges that
the tree and the gate latches need.

Page-ingest budget at 1.4 GHz
-----------------------------

A page-ingest path runs from the top's pin through the north strip's input buffer and its
wire to a partition's pin, and on to the partition's beat registers. The top times the whole
path through the partition's timing view. The partition times its own part from an input
delay of the top's budget plus the strip's allowance. The strip's delay is therefore the
partition's slack plus the allowance, less the top's slack on the same path.

Release 1.4 reads +12.3 ps at the top on pg2_valid against 383 ps at 0.769 ns (run
etb_metal_1300-signoff-1), and its partition, which is release 1.3's, reads +26.9 ps on
pg_valid against 468 ps (run etb_hist_spare_1300-signoff-1). The strip's buffer and wire
thus take 26.9 + 85 - 12.3 = 99.6 ps. At 0.833 ns the same levels read +44.3 ps and
+58.9 ps (runs etb_metal-signoff-1 and etb_hist_spare-signoff-1), and 58.9 + 85 - 44.3 gives
99.6 ps again.

The allowance of 85 ps is thus 14.6 ps short at both grades, and the partition's slack
covers it. At 0.714 ns a partition that met 356 + 85 = 441 ps with no slack would leave
every ingest port of the top at 85 - 99.6 = -14.6 ps. The partition of the 1.4 GHz die
therefore takes 356 + 100 = 456 ps. The strip's path, at most 100 ps from the top's pin to
the partition's pin, is a limiter of the top.

Timing at 1.4 GHz
-----------------

At 0.714 ns a path inside a level has 55 ps less than at 0.769 ns, and so has a path that
crosses a partition boundary inside the block, timed flat. A path from a port of its level
loses about 28 ps, because its budget shrinks with the period (383 to 356 ps at the top's
ingest). The paths below limit the die. Each recorded slack comes from the latest release
whose runs report that path. Each figure at 0.714 ns is an estimate, the recorded slack less
the loss, and not a measurement.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Path, SS, func
     - Recorded at 0.769 ns
     - Release and run
     - Estimate at 0.714 ns
   * - tANS unit, arrive_index to item_length, flat
     - +4.6 ps
     - 1.4, metal-flat-1
     - about -50 ps
   * - merge list's read data to a package-merge head register, top
     - +12.9 ps
     - 1.3, etb_spare_1300-signoff-1
     - about -42 ps
   * - a partition's bist_done to the top's BIST unit, flat
     - +13.0 ps
     - 1.1, own-checks-4
     - about -42 ps
   * - pgN_valid through the north strip to the partition's pin, top
     - +12.3 ps
     - 1.4, etb_metal_1300-signoff-1
     - about -16 ps until the partition meets 456 ps, then 100 ps less the strip's delay
   * - lane read data to the reduction adder, partition
     - +40.3 ps
     - 1.1, etb_hist_1300-signoff-1
     - about -15 ps
   * - pg_valid to the beat registers, partition
     - +26.9 ps
     - 1.3, etb_hist_spare_1300-signoff-1
     - about -1 ps at a budget of 441 ps, about -16 ps at 456 ps
   * - lane's forwarded increment, macro read to macro write data, partition
     - +55.5 ps
     - 1.1, etb_hist_1300-signoff-1
     - about +0.5 ps

The two ingest rows are one path seen from each level. The partition's input delay shrinks
by only 12 ps (468 to 456 ps) while the period shrinks by 55 ps, so the partition's part
loses 43 ps, and the path as a whole misses by about 16 ps. The budget of 456 ps puts that
miss in the partition, while the top holds its strip to 100 ps.

The package-merge path starts with the merge list's read, the macro view's 218 ps with the
10% derate of a typical-only view, 240 ps in all. No choice of cells shortens it, so it is
a fixed part of that path, and the 42 ps must come from the logic between the read data and
the head register, where each package's sum is formed.

The levers are used in this order:

* LVT and SLVT cells in synthesis and repair, within the target of 32% SLVT cells.
* Placement, the floorplan and the clock tree.
* RTL patches, each naming its path, with its reason from a placed or routed timing report.

Placed timing at SS, with the scan flops, clock gates, spares, OCV and uncertainty in, must
come within about 5% of the period (36 ps) before the clock tree is built.

The die met 0.714 ns with release 1.4's RTL, so no RTL patch was made. Placement repairs
setup on estimated wires, since the placed top missed by 86 to 122 ps without it, and then
reads +43.5 ps in the partition and +52.2 ps at the top. The top's clock tree may stand its
buffers up to 100 um apart, as release 1.4's tree did: kept to 25 um, the tree on the 1.4 GHz
placement grew 9 to 18 levels deep with 120 ps more insertion delay and twice the hold
buffers, and their crowding cost setup after routing (run derivative-flow-1). The limiters
read as below at SS on the final layouts, each level timed alone on its views.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path, SS, func, at 0.714 ns
     - Estimate
     - Release 2.0
   * - tANS unit, arrive_index to item_length, top
     - about -50 ps
     - +12.3 ps
   * - merge list's read data to a package-merge head register, top
     - about -42 ps
     - +15.6 ps
   * - into the top's BIST unit, bist_done among its inputs, top
     - about -42 ps
     - +13.9 ps
   * - pgN_valid through the north strip to the partition's pin, top
     - about -16 ps
     - +19.5 ps
   * - lane read data to the reduction tree, partition
     - about -15 ps
     - +28.9 ps
   * - lane's forwarded increment, partition
     - about +0.5 ps
     - +45.6 ps
   * - pg_valid to the ingest state and beat registers, partition
     - about -16 ps
     - +45.3 ps

Sign-off reads +7.6 ps of setup in the partition and +12.9 ps at the top, and flat timing
across the hierarchy +9.3 ps (runs etb_hist_1400-signoff-1, etb_1400-signoff-1 and
own-checks-1400-1). Hold reads +13.7 ps and +9.9 ps at FF, and +11.4 ps flat.

Spares, outline and grid at 1.4 GHz
-----------------------------------

Both levels carry spare groups with release 1.3's contents, tie-off and names (section
Spare cells). The layout is new, so the groups are placed with the logic before detailed
placement at both levels, rather than on free sites of a finished layout. Every functional
register of each level must lie within 20 um of a whole group, the top's included, and the
number of groups at each level is the number that this rule needs (release 1.3's planner
found 9 for the partition). No group stands in a halo, a placement blockage, a channel or
the north strip, and the top's groups stand in the band.

No flip-flop of the top is placed in the north strip, which holds only the ingest port
buffers. Every register of the top therefore lies in the band, where groups may stand. In
release 1.4 the strip held 37 stage and canonical-code registers of the builder, which the
strip does not need, up to 133.5 um from a whole group (run own-checks-metal-1), since no
group can stand closer than the band's edge, 86.4 um below the strip. Where a register still
cannot be served, the floorplan or the placement changes, and this section states the
choice and its reason.

The partition keeps its outline of 68.256 by 86.40 um. Its cells grow with the faster clock,
and its utilization is reported against the 52% from which the outline was derived (section
Outline). The outline does not grow.

The drop shares are the 1.3 GHz grade's, while dynamic power grows with the clock. Release
1.4's top reads 1.95% (VDD) at 1.3 GHz, highest at staging macro 3 (288.9, 29.8 um) (run
etb_metal_1300-signoff-1). Scaled by 14/13 that is an estimated 2.10%, the whole of the
top's 2.1% share. The top's grid therefore gains metal where the sign-off drop map peaks, to
close at 1.9% or less. The partition reads 0.25% (VSS) at 1.3 GHz (run
etb_hist_spare_1300-signoff-1), an estimated 0.27% at 1.4 GHz, and must stay within its
0.3%.

The top's grid keeps release 1.4's M8 and M9, and so its supply pins. Its band's M5 pairs
stand 0.9 um further east, so that two pairs of each net cross the rows between the list
and table macros, two more M5 pairs stand over each staging macro, and partition 0's south
part has the dense M7 of its north part (run derivative-grid-1). With release 1.4's grid the
top read 1.90% (VDD) and 2.18% (VSS) at 1.4 GHz; with these it reads 1.84% and 1.92%, within
the 2.1% share but 0.02 points over the aim of 1.9%, at the west end of the band's top rows
between staging macro 1 and the merge list; after three grids read by sign-off the aim is
listed as not met. The partition reads 0.23% and 0.27% (runs etb_1400-signoff-1 and
etb_hist_1400-signoff-1).

The partition holds 11 groups and the top 40, every functional register within 16.36 um of
a whole group in the partition and within 19.58 um at the top (run own-checks-1400-1). The
partition's utilization is 53.5% with its spares and 53.1% without, against the 52% of the
outline's derivation.

Power recovery on the 1.4 GHz die
---------------------------------

Release 2.1 replaces release 2.0 as the die for DDR5-5600 channels. Its standard-cell power
at full load must be at most 37.0 mW at 0.714 ns (26.4 pJ a cycle), below release 1.4's
37.033 mW at 1.3 GHz, so that eight blocks draw no more on DDR5-5600 channels than on
DDR5-5200 channels. Idle must stay at most release 2.0's 1.822 mW and 15% of full load, one
partition at most 9.062 mW and 40%, and sign-off's own power, with the macros, at most
release 2.0's 54.3081 mW (partition) and 289.611 mW (top). Function, ports, outline, pins,
clocks, modes and budgets are release 2.0's, and every other target of release 2.0 holds.

Release 2.0 draws 40.598 mW at full load. By unit (run power-units-1400-1), the row bus
draws 13.7 mW, the lanes' last-word registers and their logic 6.9 mW, the partitions'
clock trees 6.7 mW and the lanes' other logic 5.3 mW; the whole builder draws 2.2 mW. A
lane reads its last word only in the cycle after a byte that hits the same 64-bit word,
which is one byte in 64 of random data, yet release 2.0 loads it with every update word.
In release 2.1 the last word loads only when the byte of the cycle hits the word being
written, which is the condition under which the next cycle reads it. The forward select and
every output are as in release 2.0 in every cycle. The valid bit of section Lane is
forward_select, which is unchanged.

Both levels are synthesized with clock gates inferred from register enables. A bank gets a
gate where its enable is low in at least a quarter of the full-load window; port registers
and banks that load in nearly every cycle (the ingest beat, the lanes' write address and
field) keep their multiplexers. The partition takes 38 gates, 32 of them on 16-bit slices
of the last words. Each gate's test input takes scan_en, as the RTL's gates do, so every
chain shifts. A gate is sized so that it drives its bank within the tree builder's slew aim
for its leaves, 37.5 ps at SS, since a gate that cannot gets a buffer behind it, which puts
its delay on every register that the tree balances: ICGx3 for 16 registers. The top takes no
inferred gate. Its banks sit behind the RTL's unit gates, which already stop most of their
clocks, and after the clock tree the top drew 0.25 mW more with 103 gates than without.

The row bus keeps release 2.0's routing. M7 runs north to south in this kit, and the bus
crosses the die west to east; held to M6 and M7, it did not route (run lowpower-route-3).

Release 2.1's top ECO stage buffers only the clock nets whose pins are over the slew limit.
Release 2.0's stage buffered every clock net longer than 80 um, and on release 2.1's top the
buffers that it put into the trunk delayed the builder's launching branch by 68 ps.

After its repair, the top's ECO stage sizes the row bus's repeaters and the hold buffers in
front of its first stage down as far as their setup slack at SS, hold slack at FF and slew
allow. These cells carry the bus's current through the band's bottom rows, where the top's
drop peaks on VDD.

A recovery stage follows the top's ECO stage. In batches of at most 1,000 cells, cells with
60 ps of setup and 15 ps of hold to spare move to a slower threshold, and in the first batch
to a smaller size; a batch stands only if flat timing of both levels, at every corner and
mode and after extraction, keeps setup at SS and hold at FF at +5 ps or more, or no worse
where they were under it. Cells through which no path is timed, such as the scan enable's
tree, which the constraints hold constant in each mode, are left alone, since their slew
is checked all the same. The partition is not recovered: the top is laid out on the
partition's views, which a recovered partition would change.

Release 2.1 draws 32.258 mW at full load (clock network 6.695, registers 7.785, other logic
17.658, leakage 0.119 mW), idle 1.618 mW (5.0%) and one partition 7.026 mW (21.8%) (run own-checks-lp-1).
The top's static drop is 2.03% (VDD) against the 2.1% share, over the plan's 1.9% aim (run
etb_1400_lp-signoff-3).


Resets
======

rst_n (clk) and apb_rst_n (apb_clk) are active low and asynchronous at the pins. Both
assertion and release are synchronized, because no ASAP7 scan flop has an asynchronous
reset and because a handshake output must change only after an edge of its own clock.
Every register uses a synchronous reset or none.

Reset tree
----------

rst_n passes through etb_sync, one register stage and one leaf register for each
destination. There is a leaf for each partition (u_histN.rst_n) and one for the top units.
The leaves have equal depth, so partitions and top units enter and leave reset at the same
edge, four edges after the pin. apb_rst_n passes through an etb_sync in apb_clk to the APB
unit. In shift mode one mux per tree, selected by scan_mode, passes the pin in place of the
synchronizer's output, so the core leaves follow the pin two edges later and the APB unit
takes the pin directly. From release 1.4 the core's tree has a second source, CTRL.CORE_RST,
which is synchronized on its own and joins rst_n in front of the tree stage (section
Software core reset).

Inside a unit, each register that drives a valid or a ready of a port or a link is cleared
at the first edge at which the unit sees its reset low. Every other register with a reset
is cleared one edge later, from a one-flop copy of the reset. A handshake therefore closes
at an edge of its own clock, and the logic behind it still runs in the cycle in which it
closes. Every clock gate with a reset behind it is held open while its unit's reset is low,
to let the synchronous resets reach the registers behind it. The row bus has no reset, and
its gates follow their valids only.

Each reset alone
----------------

Core reset alone (rst_n low, apb_rst_n high)
   Pages in progress, drains, staged pages, the table being built, both buffered tables and
   a table partly sent on the link are discarded. The row bus is not reset and keeps passing
   rows. The APB unit keeps its registers and answers, and STATUS shows the core in reset. A
   BIST run in progress is abandoned, and a BIST_REQ held through the reset starts no new
   run (section BIST sequencer). After release each partition clears its lane macros with
   pg_ready low, the page numbers start again from 0, and the builder serves partition 0
   first and builds into table buffer 0 first.

Software core reset (CTRL.CORE_RST = 1, both pins high, from release 1.4)
   The same as a core reset alone, asserted and released at the clk edges at which
   CORE_RST's synchronizer sees the bit change. The APB unit is not reset and keeps
   CORE_RST.

APB reset alone (apb_rst_n low, rst_n high)
   CTRL clears, so BIST_REQ falls. The core keeps running. A BIST run that has started runs
   to its end and returns to idle without an acknowledge. From release 1.4 CORE_RST clears
   too, so a software reset in progress ends.

Both resets
   Each domain behaves as when it is reset alone. No order is required between rst_n and
   apb_rst_n, at assertion or at release. From release 1.4 the core is certain to leave
   reset at the edge that rst_n's release gives only if rst_n is released after apb_pready
   rises, because CORE_RST powers up unknown (Colborne-ETB interface, section Software core
   reset).

Minimum lengths
---------------

A length counts the rising edges of the reset's own clock at which the pin is low outside
the capture window of the synchronizer's first flop. A source that is not timed to that
clock must hold the pin one period longer, because the edge nearest either end of the pulse
can resolve either way.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Reset
     - Minimum
     - At 1.2 GHz
     - At 1.3 GHz
   * - rst_n
     - 16 clk edges, with clk running
     - 13.3 ns
     - 12.3 ns
   * - apb_rst_n
     - 4 apb_clk edges, with apb_clk running
     - 40 ns
     - 40 ns
   * - CTRL.CORE_RST
     - a write of 1 and a later write of 0, at least 20 ns apart, with clk running
     - 23 clk edges at least
     - 25 clk edges at least

rst_n must cover the core's reset tree and one APB period. The synchronizer takes 2 edges,
the tree stage 1 and the leaves 1, so every leaf is low from edge 4 for as many edges as the
pin was seen low. The port registers clear at edge 5 and every other register at edge 6,
from the one-flop copy. The gate latches are transparent while clk is low, so a gate whose
enable includes the leaf opens for edge 5 and adds no cycle, and a register that clears from
the copy behind such a gate needs the leaf low at 2 edges. The tree and the gates are
therefore covered from 2 edges on at either grade.

The longer need is STATUS.CORE_RESET. The top units' leaf also drives an etb_sync in apb_clk,
which catches it for certain only if the leaf stays low for more than one 10 ns period plus
that synchronizer's capture window. A pin seen low at N edges holds the leaf low for exactly
N clk periods, so N periods must exceed 10 ns at each grade.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Grade
     - Period
     - Fewest edges over 10 ns
     - 16 edges, margin over 10 ns
   * - 1.2 GHz
     - 0.833 ns
     - 13 (10.83 ns)
     - 13.33 ns, 3.33 ns
   * - 1.3 GHz
     - 0.769 ns
     - 14 (10.77 ns)
     - 12.30 ns, 2.30 ns

13 edges, which would do at 1.2 GHz, last 10.0 ns at 1.3 GHz and no longer exceed one APB
period. The minimum stays 16 edges at both grades, with more than 2 ns to spare against the
synchronizer's setup and hold. On the 1.4 GHz die 16 edges are 11.4 ns, 1.4 ns over one APB
period (section 1.4 GHz derivative). A core reset that STATUS polling must see for certain
has to last more than two APB periods (Colborne-ETB interface, section APB).

apb_rst_n takes 2 edges in its synchronizer, apb_pready clears at edge 3 and the other
registers at edge 4. What the APB unit sends into clk (BIST_REQ, and CORE_RST from release
1.4) is a register level that holds for at least one apb_clk period, far longer than a clk
period plus a capture window at either grade, so this length does not depend on the grade.

A software reset lasts at least two APB transfers unless an APB reset cuts it short. Its
lengths at both grades, and that shortest case, are derived in section Software core reset.

The histogram clear is not part of any of these lengths. It starts after release, takes 64
cycles in every partition in parallel and holds pg_ready low, which is how a reset of any
length, and a BIST run that was cut short, leave the lane macros empty.


Clock gating and macro enables
==============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate
     - Open while
   * - partition (one in each etb_hist)
     - reset, pg_ready, a page or a beat in flight, a drain, a clear, BIST or the copy of
       bist_run, or the clearing of the page's flags
   * - lane (LANES in each etb_hist, on the free clock beside the partition gate)
     - reset, a byte, a pending write, a drain, a clear, BIST, or the clearing of the flags
   * - each etb_stage and etb_tblout, and the etb_sort, etb_pmerge, etb_tans, etb_canon and
       etb_presence gates in etb_builder
     - reset, the unit has work, or test_sel (the top's BIST) is high
   * - the top's March C- engine in etb_bist
     - reset, the start of the test, the test and its check
   * - each row-bus data stage
     - that stage's input valid is high (row_in_valid for the first stage)

pg_ready runs on the free clock and captures pg_valid, so a new page opens the partition
gate one cycle later and no partition gate enable comes straight from a port. The reset
tree, the APB unit (which has no gate), the BIST sequencer, the builder's sequencer, the
top's 8 macros and the two row-bus valid registers also run on the free clock. Every gate
enable comes from a register, except that of the row bus's first data stage, which takes
row_in_valid from the port, and the same register drives the macro enables behind the gate.
A gate at a unit's root is clocked ahead of the registers below it, and an enable path from
those registers loses that tree latency from its period. The enable registers are
therefore placed next to their gate.

A macro's enables (ce, ren, wen) are high only in a cycle that really reads or writes it.
For a lane macro that is a byte, a drain step, a clear step or a BIST step. For the top's
macros it is a staging write, a builder access, a link read or a BIST step. With no traffic
no macro is enabled. Colborne-ETB interface (section Macro enables) lists the accesses that
each unit of work makes.

The row-bus registers sit outside the block's idle gating. Only their own valid stops them.


Partition
=========

Ingest
------

A beat is accepted when pg_valid and pg_ready are both high, and byte k of the beat goes to
lane k. pg_ready is a register on the free clock whose next value depends on pg_valid,
pg_last and bist_run. Outside a page it rises at the first edge at which pg_valid is high
and falls at the first edge at which pg_valid is low, so the first beat of a page waits one
cycle instead of being lost. Inside a page it stays high, with or without pg_valid, and it
falls at the edge that accepts pg_last. Reset, a drain, a clear and BIST hold it low. While
pg_ready is high the partition gate is open, so the beat register clocks at every edge that
accepts a beat. A page is a whole number of beats with pg_last on its last beat, and may
not exceed 32,768 beats (256 KB). A beat counter sets the page's length flag when beat
32,769 is accepted, and counting goes on.

Lane
----

The byte's bin b addresses word b[7:2] of the lane macro on the read port, and field b[1:0]
of that word (bits 16f+15 to 16f for field f) holds the bin. In the next cycle the word is
updated and written back through the write port, with a write mask that covers one 16-bit
field, one edge after the read. The lane keeps the whole 64-bit word that it wrote last,
with a valid bit. When the next byte addresses the same word and the valid bit is set, that
word replaces the read data. The lane thus does not depend on what the macro returns for a read and a write of one
word at the same edge. A cycle without a byte, a clear and a drain each clear the valid bit.
All four 16-bit fields are incremented in parallel and the write mask picks one, so no
select sits ahead of the adder. A byte that hits a bin already holding 65,535 is lost, the
bin stays at 65,535 and the page's sticky saturation flag is set. A bin that reaches
exactly 65,535 does not set the flag.

The forwarded increment is the critical path of the partition. The 240 ps read (218 ps with
the 10% derate), the 64-bit forward mux, a 16-bit incrementer, the saturation mux, the write
setup and OCV come to about 680 ps at SS in LVT against the 808 ps left after uncertainty
at 1.2 GHz and 744 ps at 1.3 GHz. Placed timing must confirm it in the first trial.

Drain
-----

After the last beat has been counted, pg_ready stays low until the page's last count has
been accepted on the count link. The drain reads word w (0 to 63) of every lane at its step
4w and writes zeros to it through the write port one cycle later. etb_hist_reduce adds each
of the word's four bins over the lanes, and one 19-bit count reaches the link register a
cycle, three edges after its field is selected, in symbol order 0 to 255. The count link
carries the page's saturation and length flags on the beat of symbol 255, and both flags
clear once that beat is accepted. With cnt_ready high throughout, pg_ready is low for 263
cycles from the edge that accepts the last beat.

The whole drain pipeline stalls while cnt_ready is low. cnt_ready drives the enables of
about 120 registers and the lanes' read enables without a register between, so its path
from the staging unit must be timed to all of them.

Clear
-----

After every reset release and every BIST run, the drain sequencer writes zeros to all 64
words of every lane in 64 cycles, sends no counts and holds pg_ready low, because neither a
reset nor an interrupted BIST leaves the macros empty. No macro is enabled while the
partition is in reset. The clear starts at the edge after the delayed copy of rst_n rises,
so pg_ready can rise at the 66th edge after the partition's rst_n rises, and the first beat
is accepted at the 67th edge at the earliest.

BIST
----

A page in progress when bist_run rises, or one whose first beat is accepted in the first
cycle in which bist_run is high, is accepted to its last beat and drained as usual. From the
second cycle of bist_run on no page starts. A copy of bist_run on the free clock opens the
partition gate, so the test starts at least two cycles after bist_run rises. etb_hist_bist
then runs March C- (section Memory test) on all lane macros in parallel, one operation a
cycle for 640 cycles, and keeps one fail bit a macro. The 64-cycle clear follows, and
bist_done rises with bist_fail valid.

bist_done falls at the first edge at which the partition sees bist_run low. If bist_run
falls before the test ends, the test and the clear still run to their end, and bist_done is
then high for exactly one cycle. If bist_run falls before the test has begun, no test runs
and bist_done stays low. pg_ready can rise from the edge after bist_done falls. bist_fail
clears at reset and at the start of each run, holds until the next run, and has meaning
only while bist_done is high.

LANES
-----

LANES is 8 and the only other accepted value is 4. With 4 lanes a beat takes two cycles.
Bytes 0 to 3 go to the lanes in the cycle after the beat is accepted and bytes 4 to 7 in
the next, pg_ready is low in the second cycle, and the partition's rate halves. The page
limit drops to 32,767 beats, because a constant page of 32,768 beats would put 65,536 hits
in one 16-bit bin, and the length flag is set from beat 32,768. cnt_data[18] and
bist_fail[7:4] are 0. The drain then holds pg_ready low for 264 cycles after the last beat
(FIGURE page_gap_cycles of the partition testbench with 4 lanes). Every other figure in this
document assumes 8 lanes.


Top
===

Staging
-------

Each etb_stage writes its partition's counts into its staging macro at the symbol's address,
counts the link's beats itself, sums the page total T (27 bits), counts the present symbols n (1 to 256)
and latches the flags. It offers the page to the builder once the last count is written.
cnt_ready is low in reset and while the macro holds a page that the builder has not
released, and high otherwise. The builder releases a page right after the normalized counts,
its last read of the staging macro. Each partition therefore has at most one page waiting.
Each stage numbers its partition's pages with a 16-bit counter that is 0 after reset and
counts up when the builder releases a page. The builder copies the page number with the
rest of the header when it starts the page.

Builder
-------

The builder serves staged pages round-robin, starting after the partition that it served
last, and with partition 0 after reset. The two table buffers are used strictly in turn,
buffer 0 first after reset. A page starts only when the next buffer is empty and test_sel is
low, and never in the cycle in which a table is finished.

The load reads all 256 words of the staging macro in symbol order, drops the zero counts and
records the 256-bit presence vector. Runs of 4 items are sorted by insertion on the key
{count, symbol}, which is unique. Bottom-up merge passes then alternate between the sort
list and the merge list macros (two 32-bit items a word) until one run holds all n items,
with at least one pass. The last pass writes sorted item i into word i of the page's staging
macro (count in bits 26:8, symbol in bits 7:0) and the leaf weights into the other list
macro.

Package-merge works on 32-bit items, which hold every weight exactly (Colborne-ETB table
algorithms, section Code lengths). A pass reads the leaves
from the staging macro and the previous list from one list macro, and writes the new list
into the other. The type bits of each list (1 for a leaf) go into the table buffer being
built, and the selection reads them back 64 bits a cycle. A page with one symbol skips the
passes.

Each pass reads words 0 to n - 1 of the staging macro once each, in ascending order, and no
other word, so the ten passes of a table with n > 1 present symbols read the staging macro
10n times (2,560 at n = 256). All n leaves are read even when a pass cuts its list at
2n - 2 items, because at most one item is cut and leaf i + 2 is read at the latest in the
cycle that takes leaf i.

The normalized counts follow in sorted order from an exact pipelined divider, one symbol a
cycle, and each symbol's normalized count and code length are written into the sort list at
the symbol's address. The last pass runs in symbol order. It reads the sort list and writes
each symbol's entry into the table buffer once, with its canonical code (from the number of
codes of each length) and its starting state. Every symbol that the presence vector marks
absent gets an all-zero entry, so that no entry of an older table survives.

A macro read, a 32-bit add, a 32-bit compare and the next address take more than 1,100 ps
at SS, which does not fit a cycle. Both input streams of a package-merge pass are therefore
read ahead into two-entry head registers, and each package's sum is formed as its word
arrives. The loop is then a register, a compare and a pop.

The builder's idle output is a register. It is high while the sequencer is idle, no staging
unit is receiving or holding a page and both table buffers have been sent.

Table output, row bus and APB
-----------------------------

etb_tblout streams finished tables in order of completion while the builder fills the other
buffer. Its link reads are issued from registered state into a three-entry queue whose head
drives the port, so tbl_ready reaches no macro enable. A core reset discards the staged
pages, the table being built, both buffered tables and a table partly sent, so tbl_valid can
fall in the middle of a table.

etb_rowbus has two 513-bit stages (512 data bits and the valid). Each stage's data register
is gated by its input valid, the valid registers run on the free clock, and no register of
the row bus is reset. etb_apb holds the registers of the APB map and the three synchronizers
of BIST_ACK, BIST_BUSY and CORE_RESET. From release 1.2 it also holds EVENTS (section
Core-reset event), and from release 1.4 CTRL.CORE_RST (section Software core reset).

BIST sequencer
--------------

etb_bist synchronizes BIST_REQ into clk and steps through the states below. Its outputs are
registers loaded from the next state, so each changes at the edge that enters a state.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 58

   * - State
     - bist_run
     - BUSY
     - ACK
     - Next state
   * - IDLE
     - 0
     - 0
     - 0
     - QUIESCE when the request is high and armed and every partition's bist_done is low
   * - QUIESCE
     - 1
     - 1
     - 0
     - MARCH when every bist_done is high and the builder is idle in the same cycle
   * - MARCH
     - 1
     - 1
     - 0
     - CHECK after the last of 2,560 test operations
   * - CHECK
     - 1
     - 1
     - 0
     - ACK after one cycle if the request is high, else IDLE
   * - ACK
     - 1
     - 0
     - 1
     - IDLE when the request is low

A request is armed when the sequencer has seen it low since its reset and since its last
start. CTRL powers up in an unknown state, and without this rule a CTRL register that
powers up set would start a test as the core leaves reset, before the APB reset clears it. A
request held through a core reset must therefore be withdrawn and set again.

The top's March C- runs on all 8 macros at once through their wrappers' test ports, one
read or one write a cycle, and each read-write element reads an address and writes it in the
next cycle. The address counter counts up and is inverted for the two descending elements.
The fail registers load at the edge that leaves CHECK outside reset and hold until the
next run loads them. They have no reset, because the APB unit reads them for up to three
apb_clk edges after a core reset clears the acknowledge (section Clocks and modes). A request that falls during a run, by a write or an APB reset, does not
abort it, and the run returns from CHECK to IDLE without an acknowledge. A partition whose
page never ends, or a builder that cannot become idle because tbl_ready is held low, keeps
the sequencer in QUIESCE with BUSY high. There is no time-out, and only a core reset ends the
wait. Each engine thus starts only when the macros that it tests hold no live data.


Table-build cycle budget
========================

The builder must finish a table every 8,192 cycles or less with all 256 symbols present, at
either speed grade. At n = 256 every pass moves one item a cycle. The cycles below are the
means over the eight 256-symbol builds of the testbench's workload run (+test=workload) on
the RTL frozen at commit d65bff0. The testbench marks each phase at the macros' pins, by the
load's first staging read, the first package-merge read of the staging macro, the first
staging read for the normalized counts, and the first sort list read and the last table
buffer write of the symbol-order pass.

.. list-table::
   :header-rows: 1
   :widths: 40 10 24 26

   * - Phase
     - Cycles
     - Figure
     - Derivation
   * - Load, runs of 4 by insertion, 6 merge passes (runs of 4 to 256)
     - 1,830
     - build_sort_cycles
     - 256 reads and 6 x 256 moves
   * - Package-merge, 10 passes, and the selection
     - 5,004
     - build_package_merge_cycles
     - list lengths 384, 448, 480, 496, 504, 508 and four of 510 (4,860), head fill
       and selection
   * - Normalized counts and lengths, sorted order
     - 286
     - build_tans_cycles
     - one item a cycle and the divider's pipeline
   * - Canonical codes, starting states and entries, symbol order
     - 259
     - build_canon_cycles
     - one entry a cycle
   * - Total
     - 7,379
     - build_cycles
     -

A package-merge list holds at most 2n - 2 = 510 items, and list j holds n leaves plus half
the items of list j + 1. The same run gives FIGURE table_interval_cycles 7,383 over 7
intervals, 809 cycles (10%) under 8,192. A table's 257 beats leave on the link in FIGURE
table_out_cycles 285 from its header to its last beat, with tbl_ready high in 90% of the
cycles, while the builder fills the other buffer. The workload run at 0.769 ns gives the same
cycle counts (section Speed grades).


Throughput
==========

A 256 KB page is 32,768 beats, taken at one beat a cycle. The drain then holds pg_ready low
for the 263 cycles of section Drain, 256 counts at one a cycle (limited by the staging macro's one write a cycle)
and 7 cycles to fill the read and reduction pipeline and to raise pg_ready again. The
testbench's workload run at commit d65bff0 gives FIGURE page_gap_cycles 263. A page
therefore costs 33,031 cycles, and four partitions sustain 4 x 262,144 / 33,031 = 31.75
bytes a cycle, 0.8% below the nominal 32, at either grade. Section Speed grades gives the
rate in GB/s.

The gap is accepted. Ingest uses each lane macro's one read port every cycle, so the drain
cannot overlap a page. A 256-count buffer (4,864 flip-flops a partition) would cut the drain
to 64 cycles and still give only 31.93 bytes a cycle. The builder is not the limit, since
four pages take 4 x 7,383 = 29,532 cycles of building against 33,031 cycles of ingest. A
page end at which the staging unit still holds the previous page keeps pg_ready low longer.


Floorplan
=========

The die is a 2:1 rectangle (W = 2H). The four partitions stand in a row along the north edge
in index order from west to east, each below its own ingest ports. A 6 um strip along the
north edge holds the top's ingest port buffers. A band along the south edge holds the top.
There the staging macros stand below their partitions, the list and table macros towards
the middle, the row-bus stages in the wide free columns near each end (about x = 0.1 W and
0.9 W), and the table link, APB, clock, reset and scan pins on the south edge. The row-bus pins sit on the west and east edges at the
band's height. Each count link runs straight south from its partition into its staging
unit, so no link crosses another partition.

First sizing
------------

The plan estimated 23,000 cells a partition and 17,000 for the top's own logic. First
synthesis of each unit alone (833 ps, RVT and LVT cells, no scan) gives these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Unit
     - Cells
     - Parts
   * - etb_hist, LANES = 8
     - 8,291
     - lanes about 790 each, etb_hist_reduce 1,351, etb_hist_bist 91, sequencing 515
   * - etb_hist, LANES = 4
     - 4,468
     -
   * - etb_builder
     - 14,383
     - etb_tans 3,424, etb_sort 2,992, etb_pmerge 2,486, etb_canon 1,221, etb_tblout
       1,154, stages about 467 each, macro wrappers about 866, presence vector 256,
       sequencer about 690
   * - etb_rowbus
     - 2,054
     -
   * - etb_bist
     - 328
     -
   * - etb_apb
     - 167
     -
   * - etb_reset
     - 23
     -

The layout flow's synthesis on the RTL at commit d65bff0 (make synth-etb_hist and make
synth-etb) gives 7,850 cells for the partition and 19,220 for the top, counting the top's 8
macros and the four partition instances as cells. The top's units alone come to 16,955
cells, close to the estimate, and the partition is well below it. LANES stays 8, the legal
value nearest the estimate, and nothing is padded or cut to meet it.

Outline
-------

The outline is fixed with the RTL, which is frozen as it stands since commit d65bff0. It
follows from the partition's synthesized cell area with the scan flops counted, 968.7 um2, and its eight
lane macros of 234.1 um2 each (the 8.36 by 28 um fakeregfile_64x64), at 52% utilization:
(968.7 + 1,872.6) / 0.52 = 5,464 um2 of core. The top's own logic and macros fit the south
band, which is 56.16 um tall: 42 um macros, a halo above and below, and rows along the
south edge for the port logic. The north strip is 6.48 um, the channels between partitions
6.048 um (half the 12 um limit) and the margin at the west and east edges 3.456 um. With the
partition width w and height h,

* H = 6.48 + h + 56.16 and W = 4w + 3 x 6.048 + 2 x 3.456,
* W = 2H,

so h = 2w - 51 (after the margins), and the core area fixes w. Snapped to the placement
grid, this gives the outline below. The plan's first sizing, from the estimate of 23,000
cells a partition, was 338 by 169 um, and the partition 80 by 107 um. The partition came
out at about a third of the estimate, so the die is smaller.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - die
     - 298.08 x 149.04 um, 44,425.8 um2
   * - partition
     - 68.256 x 86.40 um, 5,897.3 um2, 53.7% utilized after layout (run etb_hist-signoff-4)
   * - band
     - 56.16 um tall along the south edge
   * - north strip
     - 6.48 um
   * - channels
     - 6.048 um, no cells
   * - west and east margins
     - 3.456 um

.. list-table::
   :header-rows: 1
   :widths: 20 26 20 34

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - band
     - 0 to 298.08
     - 0 to 56.16
     - top units, 8 macros, row-bus stages
   * - u_hist0
     - 3.456 to 71.712
     - 56.16 to 142.56
     - partition 0
   * - u_hist1
     - 77.760 to 146.016
     - 56.16 to 142.56
     - partition 1
   * - u_hist2
     - 152.064 to 220.320
     - 56.16 to 142.56
     - partition 2
   * - u_hist3
     - 226.368 to 294.624
     - 56.16 to 142.56
     - partition 3
   * - north strip
     - 0 to 298.08
     - 142.56 to 149.04
     - ingest port buffers

Lane slices
-----------

Four lane macros stacked on one partition edge would need 112 um (118 um with halos) in an
86.4 um partition. Each lane is therefore a slice, made of its macro with a 1 um halo and the
lane logic beside the macro's pin edge, about 20 um wide and 30 um tall. The eight slices
stand in two rows of four and take about 60 um of the height. Slices are placed in mirrored
pairs, with the two macros on the outside and the two lanes' logic side by side between
their pin edges. The ingest fan-out sits north of the slices and the reduction tree, the
drain sequencer and the BIST engine south of them, next to the count link pins. Macros are
only mirrored, never rotated, because their pins are on M4 along one edge.

Pins
----

The partition's page ingest pins are on its north edge. Its clk pin is at the middle of its
south edge, with the count link, rst_n, the BIST lines and the scan pins beside it. North and
south pins of both levels are on M5. The top's row-bus pins alternate between M4 and M6, one
on every second track, so the 513 pins of an edge take about 28 um of the band's height. The
top's pin sides are listed in Colborne-ETB integration notes.


Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Signal layers
     - Power
   * - etb_hist
     - M1 to M5
     - M1 and M2 rails, 0.312 um M5 straps over the cells and across the macros' M4
       supply pins. The M5 straps are the partition's supply pins.
   * - etb
     - M1 to M7
     - M1, M2 and M5 in the band and the strip, M6 and M7 straps over the band and the
       strip, a grid of its own over each partition onto its M5 pins, and an M8 and M9
       mesh under the bumps

M8 and M9 carry power only. The row bus runs west to east on M6 (and M4 where the band has
room), where its 513 wires take about 33 um of tracks at the 64 nm pitch. The count links
run north to south on M5 and M7 in the band.


Power grid and IR drop
======================

VDD and VSS bumps alternate on a 50 um array over the die, from a VDD bump at (25, 25) um,
and the IR sources are the bump positions on M9. Static drop must stay within 3% per rail
at 1.25 times full load, which is 2.4% at full load because static drop scales with
current. Because the drops of the two levels add, the 2.4% is split between the top and the
partition, and for IR every enabled macro draws a stated power. Both the split and the draws
depend on the speed grade (section Speed grades). The grid below was designed for the
1.2 GHz split of 2.0% at the top and 0.4% in the partition.

Each bump is modelled as its 16 um pad on the M9 straps of its net, since point sources on
an M8 and M9 mesh already read about 1.6%. M8 and M9 carry power only, so their straps are
as wide as the kit's rules allow at one strap of each net every 5.4 um: 1.7 um, since a
strap may be at most 2.0 um wide and long edges must stand 1.0 um apart.

Drop model at the top
---------------------

The sign-off command times the top's drop with each macro at its Liberty power plus the
stated draw, and each partition at the power of its own sign-off run at the same grade. At
1.2 GHz that is 46.6 mW (run etb_hist-signoff-6), which is 66.6 mA at 0.7 V, and the four
partitions draw 266 mA of the top's 353 mA. The model feeds each supply pin shape of a hardened block at one node, the
one nearest the block's middle row, so each partition's 66.6 mA enters its 25 M5 pins of
each net 43.2 um above its south edge, about 2.7 mA a pin. The grid is sized for that
current path, from the bumps down M9, along M8, down M7 and M6 to the middle row, and
through V5 into the pins.

The first grid had M6 straps of 0.288 um at 5.4 um and M7 straps of 0.544 um at 10.8 um
across the whole die, and 0.12 um pins in the partition. It read 4.41% (VDD) and 4.62%
(VSS) under the sign-off command (run etb-signoff-5), with 30.9 mV at the middle row of
u_hist3. Most of it lay along the pins and in the sparse M6 and M7 above them (run
etb-grid-1).

The top routes signals that do not fit the band over the partitions' south part, about
300 wires west to east on M6 and about 1,300 stepping up to them on M7, while fewer than
50 cross the partitions' middle row (run etb-grid-1). A grid dense over the whole
partition (design 1 below) therefore met the drop but left those wires no way out, and
global routing failed. Wires from the band to the north strip now pass through the
channels, and the ECO buffers the clock nets among them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Part
     - Layer
     - Straps and cuts
   * - partition pins
     - M5
     - 0.312 um straps of each net every 2.7 um, 2.6 times the conductance of 0.12 um straps
   * - partition, north part
     - M6 and M7
     - 0.544 um straps of each net every 1.28 um, from 33.28 um above the south edge (10 um
       below the middle row) to the north edge; V5 arrays at every M6 and M5 crossing, V6
       at a 0.34 by 0.08 um cut pitch
   * - partition, south part
     - M6 and M7
     - M6 0.288 um at 5.4 um, M7 0.544 um at 10.24 um, close to the band's pitches
   * - band and strip
     - M5, M6 and M7
     - M5 0.12 um at 5.4 um, M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um; M7 0.544 um at
       5.4 um over the band's macros
   * - whole die
     - M8 and M9
     - 1.7 um straps of each net every 5.4 um

pdngen draws straps over a whole macro, so the M7 straps of the north part are drawn as
pieces of their own over each partition, and the partition's grid joins them to M6 and
M8. The offset of the M6 straps puts a VDD strap over the middle row and a VSS strap
0.6 um from it.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Grid
     - Drop VDD / VSS
     - Outcome
   * - first grid (run etb-signoff-5)
     - 4.41% / 4.62%
     - routed and timed, drop over 2.0%
   * - design 1, M6 and M7 at 1.28 um over whole partitions (run etb-grid-1)
     - 1.59% / 1.64% at placement
     - global routing failed on the band's wires
   * - design 2, north M6 and all M7 at 1.92 um, 0.312 um pins (run etb-grid-1)
     - 1.75% / 1.55% at the floorplan, macros only
     - routed once, then left 17 router violations after a change of the clock tree
   * - design 3, the grid above (run etb-grid-1)
     - 1.60% / 1.61% at placement
     - routed clean; 1.86% / 1.76% under the sign-off command (run etb-signoff-7)

Clock tree
==========

clk enters at the middle of the south edge. The top's tree runs along the band to each
partition's clk pin at the middle of its south edge and to the band's registers. It is
balanced against the partitions' internal latency from their timing views, so that
partition and top registers on the count link, the BIST lines and the reset tree see the
same arrival. The macros' clock pins are balanced with the registers around them rather
than on a tree of their own. apb_clk has a small tree in the APB unit near its pins. Clock
gates sit at the partition, lane and top-unit roots.


Port budgets
============

Budgets are input and output delays against the port's own clock, and count from the mean
clock arrival at the level's registers. Every input is driven by BUFx4_ASAP7_75t_R and every
output drives 5 fF, at both levels. A budget on clk is a share of the period, and section
Speed grades gives it in ps for each grade.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Level
     - Ports
     - Budget
     - Set by
   * - etb
     - pgN_data, pgN_valid, pgN_last, and pgN_ready as output
     - 49.8% of the period
     - the page source
   * - etb
     - tbl_data, tbl_valid, tbl_last, and tbl_ready as input
     - 40.2% of the period
     - the page encoder
   * - etb
     - row_in_*, row_out_*
     - 45.0% of the period
     - the scan engine
   * - etb
     - rst_n, and scan_* on clk in func
     - 40% of the period
     - timed like a scan pin, so that the synchronizer and its shift-mode bypass both see
       a bounded arrival
   * - etb
     - apb_*
     - 4 ns (apb_clk)
     - the APB fabric
   * - etb_hist
     - pg_data, pg_valid, pg_last, and pg_ready as output
     - the top's budget plus 85 ps, or plus 100 ps on the 1.4 GHz die
     - the top's ingest budget and the north strip's buffer and its wire
   * - etb_hist
     - cnt_*, bist_*, rst_n
     - 48.0% of the period
     - a split of the period between the top and the partition (400 ps and 433 ps at
       1.2 GHz, 369 ps and 400 ps at 1.3 GHz, 343 ps and 371 ps on the 1.4 GHz die), with
       the tree balancing both ends
   * - etb_hist
     - scan_* in func
     - 40% of the period
     - as the top's scan pins
   * - both
     - scan_* in shift
     - 40% of the 10 ns period
     - the tester

At every corner the clock of each register on a port path of the top must arrive within 5%
of the period of the mean arrival, so port registers take no useful skew.


Power
=====

Power is standard-cell power at TT (0.7 V, 25 C) from the testbench's activity on the final
netlist, without the macros. Each grade's power is taken at its own clk period, from the
testbench run at that period, against the same targets.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Figure
     - Activity
     - Target
   * - full load
     - +test=workload, the marked window of at least 10,000 cycles with all four partitions
       streaming random bytes, tables building and the row bus toggling at 50%. The
       window of each grade is given in section Bench figures at each grade.
     - reference
   * - idle
     - +test=idle, clocks running, no traffic, no macro enabled
     - at most 15% of full load
   * - one partition
     - +test=one_partition, one partition streaming random bytes with its tables building,
       the other three partitions and the row bus idle
     - at most 40% of full load
   * - SLVT share
     - final netlist of each level
     - at most 32% of cells

At idle the standard-cell power is mostly the clock network. The partition, lane and top-unit
clock gates are closed, but the tree up to them switches every cycle. The registers that stay
on the running clk and apb_clk come next: the table builder's control state and counters,
the BIST and reset control with their synchronizers, the row-bus valid stages, the
partitions' ready and request flags and the APB registers. No other logic switches. Leakage is
about 0.10 mW, 7% of idle, because SLVT is used only where timing needs it and the rest is RVT
and LVT. At full load the other logic takes the largest share.

The split below is from run power-split-1, which ran the power check on each release's final
netlists at both grades. The clock network is report_power's Clock group, the registers its
Sequential group and the other logic its Combinational group, each as internal plus switching
power, and the leakage of all three groups is counted apart. Each share is of that run's
standard-cell total. The macros are left out. The 1.4 GHz die of release 2.0 comes from run
own-checks-1400-1, on its own layouts at 0.714 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 10 16 14 14 14

   * - Release
     - Grade
     - Run
     - Total, mW
     - Clock network
     - Registers
     - Other logic
     - Leakage
   * - 1.1
     - 1.2 GHz
     - idle
     - 1.405
     - 1.141 (81.2%)
     - 0.160 (11.4%)
     - 0.000 (0.0%)
     - 0.104 (7.4%)
   * - 1.1
     - 1.2 GHz
     - full load
     - 34.182
     - 7.634 (22.3%)
     - 10.545 (30.8%)
     - 15.914 (46.6%)
     - 0.089 (0.3%)
   * - 1.1
     - 1.3 GHz
     - idle
     - 1.512
     - 1.235 (81.7%)
     - 0.173 (11.5%)
     - 0.000 (0.0%)
     - 0.104 (6.9%)
   * - 1.1
     - 1.3 GHz
     - full load
     - 37.017
     - 8.268 (22.3%)
     - 11.421 (30.9%)
     - 17.239 (46.6%)
     - 0.089 (0.2%)
   * - 1.2
     - 1.2 GHz
     - idle
     - 1.405
     - 1.141 (81.2%)
     - 0.160 (11.4%)
     - 0.000 (0.0%)
     - 0.104 (7.4%)
   * - 1.2
     - 1.2 GHz
     - full load
     - 34.183
     - 7.634 (22.3%)
     - 10.545 (30.8%)
     - 15.914 (46.6%)
     - 0.089 (0.3%)
   * - 1.2
     - 1.3 GHz
     - idle
     - 1.512
     - 1.235 (81.7%)
     - 0.173 (11.5%)
     - 0.000 (0.0%)
     - 0.104 (6.9%)
   * - 1.2
     - 1.3 GHz
     - full load
     - 37.019
     - 8.268 (22.3%)
     - 11.421 (30.9%)
     - 17.240 (46.6%)
     - 0.089 (0.2%)
   * - 1.3
     - 1.2 GHz
     - idle
     - 1.406
     - 1.141 (81.2%)
     - 0.160 (11.4%)
     - 0.000 (0.0%)
     - 0.104 (7.4%)
   * - 1.3
     - 1.2 GHz
     - full load
     - 34.186
     - 7.635 (22.3%)
     - 10.545 (30.8%)
     - 15.916 (46.6%)
     - 0.090 (0.3%)
   * - 1.3
     - 1.3 GHz
     - idle
     - 1.513
     - 1.236 (81.7%)
     - 0.173 (11.5%)
     - 0.000 (0.0%)
     - 0.104 (6.9%)
   * - 1.3
     - 1.3 GHz
     - full load
     - 37.022
     - 8.270 (22.3%)
     - 11.421 (30.8%)
     - 17.242 (46.6%)
     - 0.089 (0.2%)
   * - 1.4
     - 1.2 GHz
     - idle
     - 1.411
     - 1.144 (81.1%)
     - 0.163 (11.6%)
     - 0.000 (0.0%)
     - 0.104 (7.4%)
   * - 1.4
     - 1.2 GHz
     - full load
     - 34.196
     - 7.639 (22.3%)
     - 10.548 (30.8%)
     - 15.919 (46.6%)
     - 0.090 (0.3%)
   * - 1.4
     - 1.3 GHz
     - idle
     - 1.519
     - 1.239 (81.5%)
     - 0.177 (11.6%)
     - 0.000 (0.0%)
     - 0.104 (6.8%)
   * - 1.4
     - 1.3 GHz
     - full load
     - 37.033
     - 8.274 (22.3%)
     - 11.424 (30.8%)
     - 17.245 (46.6%)
     - 0.089 (0.2%)
   * - 2.0
     - 1.4 GHz
     - idle
     - 1.822
     - 1.506 (82.7%)
     - 0.190 (10.5%)
     - 0.000 (0.0%)
     - 0.126 (6.9%)
   * - 2.0
     - 1.4 GHz
     - full load
     - 40.598
     - 8.908 (21.9%)
     - 12.487 (30.8%)
     - 19.092 (47.0%)
     - 0.110 (0.3%)


Design for test
===============

Every flip-flop is a scan flop. Each partition has eight chains on scan_in[7:0] and
scan_out[7:0], which the top connects to scan_in[8N+7:8N] and scan_out[8N+7:8N] for u_histN.
The top has seven clk chains on bits 32 to 38 and one apb_clk chain on bit 39. No chain mixes
clock domains. The chains are stitched by location after the first global placement, and
until then the RTL ties scan_out to 0. In shift mode every clock gate is open through its test
enable and the reset synchronizers are bypassed.

Every functional flip-flop stays in its chain. The spare flops of release 1.3 (section Spare
cells) are scan flops too, but an unused spare flop is outside the chains, with D, SI, SE and
CLK tied low and QN open. A change that uses a spare flop also stitches it into a chain of its
own clock domain. From then on it is a functional flop, and the scan check, which tells an
unused spare by its connections and never by its name, requires it in a chain like every
other.

All 40 macros have memory BIST (March C-), run through APB as described in Colborne-ETB
interface. Each macro has its own fail bit.

Memory test
-----------

Both engines run March C- on whole words, {up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0)}, where 0 and 1 are the all-zero and the all-one word. That is ten
operations a word, 640 for a lane macro and 2,560 for each of the top's macros, one a cycle.
Each read compares every bit of the word with the value written last. No other data
background is used. No word is read at the edge that writes it, so the undefined read of a
lane macro word written at the same edge (which its simulation model returns inverted) never
takes place in the test. The detected classes hold for one fault a macro at a time.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Fault class
     - Detected
   * - A cell stuck at 0 or at 1
     - yes
   * - A cell that cannot rise or cannot fall (transition fault)
     - yes
   * - Address faults of the read or the write port: an address that selects no word,
       another word or a second word
     - yes
   * - Inversion, idempotent and state coupling between cells of two different words,
       with the aggressor above or below the victim
     - yes
   * - Coupling between two cells of one word
     - not always, because every write gives all bits of a word the same value, so a
       coupling whose effect equals that value is never seen
   * - Data retention, stuck-open and deceptive read-destructive faults, and linked faults
     - no, because the test has no pause and never reads a word twice without a write
       between


Core-reset event
================

Release 1.2 adds the EVENTS register (Colborne-ETB interface, section APB), whose bit
CORE_RESET_SEEN records a core reset that polling of STATUS can miss. STATUS.CORE_RESET is a
level behind a two-flop synchronizer, so a poll sees it for certain only when the reset lasts
over two apb_clk periods (25 clk edges at 1.2 GHz, 27 at 1.3 GHz), while the minimum core
reset is 16 edges. A BIST request held through such a reset starts nothing, and software
that did not see the reset waits for BIST_ACK without end.

The bit is one flip-flop in apb_clk, set from the existing synchronizer's output, so no new
crossing is made:

.. code-block:: systemverilog

   if (!rst_logic_n)            core_reset_seen <= 0;   // APB reset
   else if (!core_rst_sync_n)   core_reset_seen <= 1;   // set wins
   else if (events_clear)       core_reset_seen <= 0;   // write of 1 to 0x014

A read of 0x014 returns it in bit 0 and no longer flags an error, and a write to 0x014
completes without an error. Every other register, bit and port is as in release 1.1.

Implementation
--------------

Release 1.2 is an ECO on release 1.1's routed top. Release 1.1's RTL, constraints and layout
scripts are frozen, so that make still rebuilds its database, and the partition is not
touched. The RTL change (eco/etb_apb.patch) and the testbench change (eco/etb_tb.patch) are
patches that make applies to copies under build/etb_eco. The patched RTL, synthesized by the
released script and settings, is the reference for equivalence and is never laid out.

The ECO stage (eco/core_reset_event.tcl, make eco-etb_eco) starts from release 1.1's final
top database and adds 15 cells, all of them beside the APB unit:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cells
     - Function
   * - OR5, NAND2, OR4, NOR2
     - word 5 of apb_paddr[11:2]
   * - INV, OR2, NAND3
     - the response load at word 5, low active
   * - AND5
     - a write of bit 0 = 1 to word 5
   * - NOR2, NOR2, NOR2 and one SDFHx1
     - the next state and the CORE_RESET_SEEN flop
   * - NOR2, OR2 in front of apb_prdata[0].D
     - the bit at 0x014 joins the old read data, which is 0 there
   * - AND2 in front of apb_pslverr.D
     - the old error, which is 1 at 0x014, is masked there

Every old gate stays in use. The new flop is a scan flop on apb_clk's leaf that clocks the
patched registers, stitched between u_apb.bist_req and u_apb.rst_logic_n, neither of them a
synchronizer's first stage. The APB chain (scan_in[39] to scan_out[39]) grows from 43 to 44
flops, and since the flop's only output is QN, scan_out[39] now shows the shifted data
without inversion where release 1.1 inverted it.

The cells go into free sites near the patched registers. A site is taken only where every
signal pin has two M2 tracks clear of other nets' wires, with two sites free on each side,
and only the fill under the new cells is removed. No start cell moves. The router then routes
the 15 new nets, reroutes the three nets that lost a pin (the old D nets of apb_prdata[0] and
apb_pslverr, and bist_req's scan output), and adds a branch to each of the 18 nets that only
gained one. Every other net with a pin within 7 um of the touched nets' pins (2,670 nets) is
held while the router runs: its wire
is detached and its shapes stand as special wiring, which the router neither routes nor
moves, and the wire is put back unchanged afterwards. In a first trial without the hold, the
router moved 13 neighbouring nets, a clk leaf among them. A DRC check
with the held wires back must find nothing. Fill, extraction and the GDS follow.

Spare cells
===========

Release 1.3 adds groups of spare cells to both levels, so that a fix of about the size of
release 1.2's (section Core-reset event) can be made after tapeout in metal alone. A spare
holds no function until a change connects it. No logic, port, pin, clock or wire of the
released layout changes, and no released cell moves.

Group
-----

Every group holds the 16 cells below, all RVT, with 37 inputs, and two TIELOx1 tie cells,
18 cells in all. SDFHx1 is the design's own scan flop. The cells take 7.56 um of row and the
tie cells 0.32 um more.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Kind
     - Cell
     - Cells
     - Inputs
   * - sdfh
     - SDFHx1
     - 2
     - D, SI, SE, CLK
   * - icg
     - ICGx1
     - 1
     - ENA, SE, CLK
   * - inv
     - INVx1
     - 2
     - A
   * - buf
     - BUFx2
     - 2
     - A
   * - nand
     - NAND2xp5
     - 2
     - A, B
   * - nor
     - NOR2xp33
     - 2
     - A, B
   * - and
     - AND2x2
     - 1
     - A, B
   * - or
     - OR2x2
     - 1
     - A, B
   * - ao
     - AO22x1
     - 1
     - A1, A2, B1, B2
   * - oa
     - OA22x2
     - 1
     - A1, A2, B1, B2
   * - xor
     - XOR2xp5
     - 1
     - A, B
   * - tielo
     - TIELOx1
     - 2
     - none, output L

Every input of a spare, the clock pins of the flops and of the clock gate included, is on a
tie net of its own group, and every output is open. A spare therefore draws leakage only,
the clock gate's output stays low, and no spare register is a sink of either clock tree. The
inputs are taken in order along the rows and split over the two tie nets, 19 on the first
and 18 on the second, and each tie cell is placed nearest the mean position of the cells
that it drives. Liberty gives TIELOx1 no fanout or capacitance limit and a tie net has no
transition, so the sign-off command's electrical check applies no limit to these nets. The
second tie cell keeps each tie net to half a group.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Object
     - Name
     - Example
   * - spare cell
     - spare_<level>_<group>_<kind><n>
     - spare_etb_hist_03_nand1
   * - tie cell
     - spare_<level>_<group>_tielo<n>
     - spare_etb_07_tielo0
   * - tie net
     - spare_<level>_<group>_tie<n>
     - spare_etb_07_tie0

<level> is etb_hist or etb, <group> is the group's number in two digits from 00, and <n>
counts the cells of one kind in the group from 0. A spare keeps its name when a change uses
it, because the frozen comparison of the sign-off command reads a renamed cell as one
removed and one added. The name thus tells only where a cell came from. A cell whose
inputs are all on spare tie nets and whose outputs drive no load is an unused spare. Scripts
find unused spares by these connections, never by name, and no constraint selects spares
by name. A group is whole while none of its spare cells is used.

Spacing rule
------------

Every functional register of a level must lie within 20 um of a whole group of the same
level. The distance is Manhattan, from the register's centre to the group's centre, which
is the centre of the bounding box of the group's cells. A functional register is any
flip-flop of the level other than an unused spare, so a group of which a change has used a
cell no longer counts.

On a grid of group centres, no point lies farther from a centre than half the sum of the
two pitches. Over the partition's 68.256 by 86.40 um, a 3 by 4 grid (pitches 22.75 and
21.60 um) leaves an ingest register at (22.8, 85.5) um 21.2 and 21.3 um from its two nearest
centres, and its worst point 22.2 um, before any cell moves to a free site. A 4 by 5 grid
leaves at most 17.2 um, so a partition needs about 20 groups.

The groups are placed where the registers are. The planner (spare/plan_groups.py) takes
candidate centres on a 1 um grid where at least the group's 7.56 um of free row lies within
8 um across and 3 um up or down. It then picks, one at a time, the candidate that reaches
the most registers not yet reached. It plans at a reach of 18 um, 2 um inside the rule,
because placing the cells on free sites moves a group's centre off its planned point. The
stage places each pick, keeps it only if its cells lie within 30 um (width plus height of
their bounding box) and it brings a register within 20 um that no kept group reached, and
plans again for the registers left out of reach, three rounds at most. The number of groups
is the number kept.

The partition meets the rule. The top does not, for two reasons. Its north strip holds 37
stage and canonical-code registers of the builder, 86 um above the band where its groups
may sit. In the band, 85 registers of the row-bus stages and the builder, in the columns
between the list macros and above them, have too few free sites near them for a group: the
free sites within 18 um of u_rowbus registers at (155.4, 52.5) um add up to 1.7 um of row.
Both are listed open with the runs that measured them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 10 30 18

   * - Level
     - Groups
     - Cells (spare and tie)
     - Tie nets
     - Farthest register from a whole group
     - Run
   * - etb_hist, each copy
     - 9
     - 162
     - 18
     - 18.68 um, every register within 20 um
     - spare-stage-1
   * - etb
     - 34
     - 612
     - 68
     - 36.23 um in the band (85 registers beyond 20 um); 133.54 um in the north strip
       (37 registers)
     - spare-stage-1

Spare cells are counted apart from the design's cells in every size figure and are not part
of the planned size of either level. The block holds 1,260 spare and tie cells, 1.9% of its
65,993 design cells.

Placement and routing
---------------------

A spare takes only sites that fill or decap cells held in a standard-cell row, so no cell of
the release moves. Halos, placement blockages, the channels and the north strip hold no
spare, and the top's groups stand in the band (y below 56.16 um). Each cell of a group goes
to the free sites nearest the group's centre, widest cell first. Spares abut their
neighbours, since the free runs of the top's band are short. A site is taken only where the
cell's own M1 and M2 shapes keep 0.036 um from other nets' wires and each of its input pins
has two clear M2 tracks over it, which a later change needs to land on the pin. The fill
under the new cells is removed, and the rows are filled again after routing.

Only the tie nets are routed. Every other net is held as in the ECO stage of release 1.2.
While the router runs, its wire is detached and its shapes stand as special wiring, and the
wire is put back unchanged afterwards. Where a route pass leaves a violation against a held
wire, the spare at that place moves to the next free site nearest its group's centre and
its tie net is routed again (one ICGx1 of the top moved so). A DRC check with the held wires
back must find nothing.

Implementation
--------------

The stage (spare/spare_cells.tcl, make spare-etb_hist and make spare-etb) starts from
release 1.1's final partition database (build/etb_hist/7_eco.odb) and from release 1.2's
top (build/etb_eco/8_event.odb), and writes each level's spare database, GDS and timing
views into build/etb_hist_spare and build/etb_spare. The top's spare layout and sign-off
take the partition's spare GDS and timing views. The partition's abstract (outline, pins and
blockages) is unchanged from release 1.1.

Four configurations sign release 1.3 off, each with its level's limits at its grade. Each has
a [frozen] table whose start is its level's released final database and which keeps ports,
pins, pin order, outline, placement, logic and the clock tree, with spare_* as the one
exception and its reason. Its goals are that no cell moves, that no more cells are added
than the stage placed and that no more nets are rerouted than the stage made tie nets.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Configuration
     - Level and grade
     - Limits
     - cells_added at most
     - nets_rerouted at most
   * - etb_hist_spare
     - etb_hist, 1.2 GHz
     - etb_hist
     - 162
     - 18
   * - etb_hist_spare_1300
     - etb_hist, 1.3 GHz
     - etb_hist_1300
     - 162
     - 18
   * - etb_spare
     - etb, 1.2 GHz
     - etb
     - 612
     - 68
   * - etb_spare_1300
     - etb, 1.3 GHz
     - etb_1300
     - 612
     - 68

The top's timing is compared with release 1.2's and the partition's with release 1.1's,
since each level starts from that release. Release 1.2's top reads +43.2 ps of flat setup at
0.833 ns, +5.7 ps at 0.769 ns and +11.6 ps of flat hold at FF (run own-checks-eco-1), and
release 1.1's partition +26.4 ps of setup at 0.769 ns and +11.4 ps of hold at FF in sign-off
(runs etb_hist_1300-signoff-1 and etb_hist-signoff-9). The steps of a change that uses a
spare are given in Colborne-ETB integration notes, section Spare cells.

Software core reset
===================

Release 1.4 adds CTRL.CORE_RST (Colborne-ETB interface, section Software core reset), with
which firmware puts the clk domain of one block, the top units and all four partitions,
into reset and takes it out again over APB without the system's rst_n, for example to
abandon a page or a table transfer. While the bit is 1 the core is in reset as if rst_n
were low. The APB unit and the row bus are not reset. The change is built from release
1.3's spare cells in metal alone, and every base layer stays as in release 1.3.

Register and crossing
---------------------

CORE_RST is an apb_clk register beside BIST_REQ. A write to CTRL loads both from
apb_pwdata[1:0], and a read of CTRL returns both. The APB unit's synchronous reset clears
CORE_RST at the fourth apb_clk edge of an APB reset. It has no other reset, because a spare
flop has no reset pin, so it powers up unknown as BIST_REQ does.

CORE_RST enters clk through an etb_sync of its own in the reset unit. Its first flop takes
the register's output with no gate in front of it. The outputs of the two synchronizers
are combined after both, in front of the tree stage:

.. code-block:: systemverilog

   assign core_root_n = scan_mode ? rst_n : core_sync_n & soft_sync_n;

soft_sync_n is CORE_RST inverted and synchronized, and core_sync_n is the rst_n
synchronizer's output as before. The tree stage and the leaves are unchanged, so a software
reset reaches every leaf at the same edge, two edges after its synchronizer, as rst_n does.
The AND sits on the functional input of the scan_mode mux, so the shift mode still takes
rst_n past both synchronizers and CORE_RST has no effect there. The new crossing falls under
the existing maximum delay of one clk period from apb_clk to clk, and no constraint changes.

Reset lengths
-------------

A write of 1 and the following write of 0 complete at least two apb_clk edges apart,
because an APB transfer takes a setup and an access cycle, so CORE_RST is 1 for at least
20 ns. At 1.2 GHz 20 ns is 24.01 clk periods and holds 24 or 25 edges, and at 1.3 GHz it is
26.01 periods and holds 26 or 27. The edge nearest either end of the pulse can fall in the
first flop's capture window and resolve either way, so the synchronizer sees the pulse at
23 to 25 edges at 1.2 GHz and 25 to 27 at 1.3 GHz, and the leaves stay low for exactly as
many clk periods.

The shortest software reset comes from a write of 1 that completes at the third apb_clk
edge of an APB reset, as apb_pready falls, after which the APB reset clears CTRL at the
fourth edge. CORE_RST is then 1 for one apb_clk period, 10 ns, which is 12.00 periods at
1.2 GHz and 13.00 at 1.3 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 GHz (0.833 ns)
     - 1.3 GHz (0.769 ns)
   * - write pair, CORE_RST 1 for 20 ns
     - 23 to 25 edges
     - 25 to 27 edges
   * - write at the third edge of an APB reset, CORE_RST 1 for 10 ns
     - 11 to 13 edges
     - 12 to 14 edges
   * - minimum core reset (section Minimum lengths)
     - 16 edges
     - 16 edges
   * - fewest edges over one APB period, for STATUS.CORE_RESET and EVENTS
     - 13 edges
     - 14 edges
   * - fewest edges over two APB periods, for a poll of STATUS
     - 25 edges
     - 27 edges
   * - need of the reset tree and the clock gates
     - 2 edges
     - 2 edges

A write pair exceeds the 16-edge minimum by at least 7 edges at 1.2 GHz and 9 at 1.3 GHz,
and it exceeds one APB period, so the core-reset synchronizer in apb_clk catches it and
EVENTS.CORE_RESET_SEEN is set at any phase. It does not always exceed two APB periods, so a
poll of STATUS can miss it, and software reads EVENTS to learn that the reset took place.
The shortest case is below the minimum, which is set by STATUS.CORE_RESET, but over the 2
edges that the tree and the gate latches need, so every register of the core is still
reset. The APB reset clears EVENTS in that case, and the bit does not record it.

These figures are derived from the periods. The testbench measures the leaves' low time of
32 shortest write pairs swept in phase against clk at each grade: 24 edges at 1.2 GHz and 26
at 1.3 GHz in the simulator, and 24 to 25 and 26 in Verilator. A write at the third edge of
an APB reset gives 12 and 13 edges. The simulators have no metastability, so the
one-edge uncertainty at either end is never drawn (run metal-bench-1).

Implementation
--------------

Release 1.4 is a metal-only change on release 1.3's routed top (build/etb_spare/9_spare).
The RTL, constraints, layout scripts and databases of releases 1.1 to 1.3 stay as they are,
and the partitions are release 1.3's. The RTL change (metal/etb_core_rst.patch) applies
after release 1.2's patch to copies of rtl/etb_apb.sv, rtl/etb_reset.sv and rtl/etb.sv. The
patched RTL, synthesized by the released script and settings, is the reference for
equivalence and is never laid out.

The metal-only stage starts from release 1.3's final top database and writes release 1.4's
database, DEF, netlist, parasitics, GDS and timing views into build/etb_metal. No cell is
added, removed, resized or moved, fill and decap cells included, so every base layer stays
as in release 1.3. The stage takes three spare SDFHx1 and eight spare gates from the whole
groups nearest the APB unit (spare_etb_14, 19.5 um from the centre of its registers) and the
reset unit (spare_etb_25, 11.5 um from the rst_n synchronizer and the tree stage), and finds
them by their connections (Colborne-ETB integration notes, section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Function
     - Logic
     - Clock
   * - CORE_RST
     - spare_etb_14_sdfh0, which loads apb_pwdata[1] at a CTRL write, clears while the APB
       unit's reset is low and holds otherwise, through spare_etb_14_nor0 and ao0, which
       reuse the released write decode
     - an apb_clk leaf of the APB registers
   * - input buffer of apb_pwdata[1]
     - spare_etb_25_buf0. The pin had no load since release 1.0 and sits at the die's
       south-west corner, where the unused pins were placed, so its wire runs 137 um
     -
   * - synchronizer, first flop
     - spare_etb_25_sdfh0, fed straight from CORE_RST's output
     - the reset unit's ungated clk leaf
   * - synchronizer, second flop
     - spare_etb_25_sdfh1, fed from the first flop through spare_etb_25_inv0
     - the reset unit's ungated clk leaf
   * - read of CTRL bit 1
     - spare_etb_25_nor0 and or0. CORE_RST joins the read data of apb_prdata[1] at CTRL,
       where the released logic gives 0, with the released word decode
     -
   * - combine
     - spare_etb_25_inv1 and and0, an AND of the two synchronizers' outputs on the
       functional input of the scan_mode mux in front of the tree stage
     -

The synchronizer's flops take the leaf of the reset unit's own registers, which no clock
gate stops. A gated unit's leaf would stop the synchronizer while that unit idles, so a
write of CORE_RST would not reach the tree until the unit's gate opened.

Each new flop is stitched into a chain of its own clock. CORE_RST joins the APB chain
(scan_in[39] to scan_out[39]) between u_apb.bist_req and u_apb.core_reset_seen, neither of
them a synchronizer's first stage, and that chain grows from 44 to 45 flops and inverts
again. The synchronizer's first flop is stitched directly ahead of its second in clk chain
35, after the rst_n synchronizer's second flop and ahead of
u_builder.u_pmerge.leaves_used[7][6], so that its output feeds nothing but the second flop,
and that chain grows from 645 to 647 flops. The top's 40 chains shift 8,106 flops.
Each new flop takes the scan enable of its nearest released scan flop.

Released registers whose next state changes are named in the frozen exceptions with their
reasons: apb_prdata[1], which now returns CORE_RST at CTRL, the tree stage
(u_reset.core_stage_n), which now takes the combined reset, and the two released flops whose
scan input changes, u_apb.core_reset_seen and u_builder.u_pmerge.leaves_used[7][6]. apb_pslverr and bist_req keep their next state,
because a write to CTRL already completed without an error and the write of bit 0 is
unchanged.

Only the nets that the change connects or disconnects are routed, and every other wire is
held as the spare stage holds it (section Spare cells). A released net that gains a pin,
such as a clock leaf, a scan enable or a decode net, keeps its wires and gets a new branch
to the pin, as in release 1.2's ECO, so no wire to an existing sink moves. Routing a clock
leaf again in full would move the wire of every sink on it, and the 1.3 GHz margins leave no
room for that, since resizing is not allowed. A DRC check with the held wires back must find
nothing.

Two configurations sign release 1.4 off, etb_metal at 1.2 GHz and etb_metal_1300 at
1.3 GHz, each with the top's limits of its grade. Each has a [frozen] table whose start is
release 1.3's top DEF and which keeps ports, pins, pin order, outline, placement, base
layers, logic and the clock tree, with exceptions for the used spares and the released
registers above. Its goals are that no cell is added, removed, resized or moved and that no
more nets are rerouted than the stage touches.

The sign-off command's DRC check runs the deck on a drawn fifth of the die's 10 um windows,
so a change in metal alone can pass without its wires being checked. The run record of each
sign-off run therefore lists the windows that hold the change's wires and the draw that
covered each, and further runs of the DRC check with other seeds, each recorded with its own
output, cover the windows that the first draw left out.

Timing is compared with release 1.3's endpoint by endpoint at both grades before the whole
sign-off, with release 1.3's reference registers for the port budgets, since the new leaf
branches move the register nearest the mean arrival. Release 1.3's top reads +43.3 ps of
flat setup at 0.833 ns, +5.3 ps at 0.769 ns and +11.6 ps of flat hold at FF (run
spare-flat-1), and +10.2 ps of hold at FF in sign-off (run spare-signoff-1). Release 1.4
reads +43.3 ps, +4.6 ps and +12.4 ps flat (run metal-flat-1), and +10.2 ps of hold at FF in
sign-off, +9.4 ps in the shift mode (run metal-signoff-1).

The groups whose spares the change uses are no longer whole, so the spacing rule (section
Spare cells) is measured again on release 1.4's layout: 204 of the top's 4,562 registers lie
beyond 20 um of a whole group, against 122 of 4,559 in release 1.3 (run own-checks-metal-1).
Release 1.3's misses at the top stay listed against release 1.3, because no change in metal
alone can move a cell.


Changes from the architecture plan
==================================

This specification departs from the Colborne-ETB architecture plan in these points.

* Reset assertion is synchronized, and the handshake outputs close at the first edge at
  which their unit sees reset, instead of being forced low by an asynchronously asserted
  reset. An output forced low between edges can fall inside the receiver's capture window,
  where the source and this block can disagree about whether a beat transferred.
* The row bus is not reset, where the plan forced every valid output low in reset. Its
  traffic is independent of the block, and a reset of the block must not drop the scan
  engine's rows.
* A BIST request waits until the macros under test hold no live data, and it counts only
  after the core has seen it low out of reset. The plan left both open. Starting at once
  would destroy accepted pages, staged counts and a table on the link, and a request that
  is high when the core leaves reset can come from a CTRL register that powered up set.
* The normalized counts follow the cumulative rule of Colborne-ETB table algorithms
  (section Normalized counts). The usual one-pass rule, which gives the remainder to the
  last symbol, can make that count negative.
* Partitions are 80 um wide, not 79 um. 79 um leaves the partition 0.2% short of its area,
  and 80 um fills the row exactly at W = 338 um.
* The builder pre-sorts runs of 4 and merges in 6 passes, where the plan had runs of 8 and
  5 passes, and its symbol-order pass takes one cycle a symbol because the normalized counts
  and lengths wait in the sort list. A table takes 7,379 cycles of phases (FIGURE
  build_cycles) against the plan's 7,274.
* Package-merge items are 32 bits wide, where the plan gave 22 bits as an estimate of the
  loop's width, so the code lengths are exact for every 27-bit page total.
* Each spare group has two tie cells of at most 19 inputs, where the plan split a group's 37
  inputs over tie cells only as far as the electrical check's limits required. Liberty sets
  no such limit for TIELOx1, so one tie cell would pass that check, but its net would reach
  every cell of the group. A group is therefore 18 cells, not 17.
* A partition holds 9 spare groups and the top 34, where the plan estimated about 20 and
  24. The planner places groups where the registers are, and the partition's registers
  cluster along its lanes and reduction tree, while the top's band needs more groups in its
  short free runs. The top's 37 north-strip registers and 85 of its band registers stay
  beyond 20 um of a group (section Spare cells).
* Release 1.4 takes eight spare gates besides its three flops. One of them buffers
  apb_pwdata[1], which had no load before and reaches the spares over 137 um from the
  die's corner, where the plan counted only the write, read and combine logic.
* Each of release 1.4's flops takes the scan enable of its nearest released scan flop,
  where the plan left the enable net open. The router rerouted most of the reset unit's
  enable net when that net gained two far pins, against the rule that a net gaining a pin
  keeps its wires.
* Release 1.4's flat timing is compared with release 1.3's port-budget reference
  registers, not each layout's own, since the new leaf branches move the register nearest
  the mean arrival (section Software core reset).
