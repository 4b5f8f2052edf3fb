==========================
Colborne-ETB specification
==========================

Colborne-ETB builds the entropy-coding tables for one DDR5-4800 channel of a columnar
database accelerator, which holds eight of these blocks. Four histogram partitions count
the byte values of four columns' pages. At the end of each page a partition sends its 256
counts to the table-building top, which sorts them, derives canonical Huffman code lengths
limited to 11 bits by package-merge, normalizes the counts to a 2,048-state tANS table and
streams the finished table to the page encoder. The block is built in ASAP7 and runs at
1.2 GHz, half the channel's 2.4 GHz command clock, so 32 bytes a cycle match the
channel's 38.4 GB/s. It also carries the scan engine's 512-bit row bus from its west edge
to its east edge.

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

The partition is hardened once and placed four times in the same orientation (R0).
Together the levels hold about 109,000 cells and 40 macros at the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 22 36

   * - Level
     - Module
     - Instances
     - First estimate
     - Macros
   * - top
     - etb
     - 1
     - 17,000 cells of its own
     - 4 fakeram7_256x32 (staging), 4 fakeram_256x64 (sort list, merge list, table
       buffers 0 and 1)
   * - partition
     - etb_hist
     - u_hist0 to u_hist3
     - 23,000 cells each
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
     - reset synchronizers and reset tree of both domains
   * - etb_builder
     - top
     - holds the staging units, the builder units, the table output and the top's 8 macros
   * - etb_stage (4)
     - top, in etb_builder
     - stages one partition's counts, sums the page total, counts present symbols, records
       the presence vector, numbers the page and queues it
   * - etb_sort
     - top, in etb_builder
     - loads a staged page and sorts the present symbols by merge sort
   * - etb_pmerge
     - top, in etb_builder
     - package-merge over 11 levels and the selection that gives the code lengths
   * - etb_tans
     - top, in etb_builder
     - normalized counts and starting states
   * - etb_canon
     - top, in etb_builder
     - canonical codes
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
     - 0.833 ns (1.2 GHz)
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
     - bypassed, the leaves follow the pins
     - held open through their test enable

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Setup and hold are closed at
SS (0.63 V, 100 C) with 5% OCV on extracted parasitics, and hold also at FF (0.77 V, 0 C).
The macros have a typical view only, so their delays carry a 10% derate and every figure
that rests on them is an estimate. Capture cycles of scan test run with scan_en low at the
shift period.

Signals cross between clk and apb_clk only through etb_sync (two flops, no reset) or as
data that a synchronized level qualifies. The BIST fail bits are the only such data, and
they are stable while the synchronized acknowledge is high.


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
synchronizer's output.

Inside a unit, each register that drives a valid or a ready of a port or a link is cleared
at the first edge at which the unit sees its reset low. Every other register with a reset
is cleared one edge later, from a one-flop copy of the reset. A handshake therefore closes
at an edge of its own clock, and the logic behind it still runs in the cycle in which it
closes. Every clock gate is held open while its unit's reset is low, to let the synchronous
resets reach the registers behind it.

Each reset alone
----------------

Core reset alone (rst_n low, apb_rst_n high)
   Pages in progress, drains, staged counts, tables being built and tables on the link are
   discarded. The row bus is not reset and keeps passing rows. The APB unit keeps its
   registers and answers, and STATUS shows the core in reset. A BIST run in progress is
   abandoned. If BIST_REQ is still set after release, the core runs BIST again from the
   start. After release each partition clears its lane macros with pg_ready low.

APB reset alone (apb_rst_n low, rst_n high)
   CTRL clears, so BIST_REQ falls. The core keeps running. A BIST run that has started runs
   to its end and then sees the request low.

Both resets
   Each domain behaves as when it is reset alone. The order of the two releases is free.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum
     - Derivation
   * - rst_n
     - 16 clk cycles, with clk running
     - The synchronizer takes 2 edges, the tree stage 1 and the leaves 1. The port
       registers clear at edge 5 and every other register at edge 6. The gate latches are
       transparent while clk is low, so a gate whose enable includes the leaf opens for
       edge 5 and adds no cycle. The leaf stays low as long as the pin, and STATUS must see
       it through a two-flop synchronizer in apb_clk, which needs the level held for more
       than one 10 ns period plus the flop's capture window. 13 cycles (10.8 ns) would do,
       and 16 cycles (13.3 ns) give a margin.
   * - apb_rst_n
     - 4 apb_clk cycles, with apb_clk running
     - The synchronizer takes 2 edges, pready clears at edge 3 and the other registers at
       edge 4.

The histogram clear is not part of either length. It starts after release, takes 64 cycles
in every partition in parallel and holds pg_ready low, which is how a reset of any length,
and a BIST run that was cut short, leave the lane macros empty.


Clock gating and macro enables
==============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate
     - Open while
   * - partition (one in each etb_hist)
     - reset, a page, a drain, a clear, BIST, or the captured pg_valid
   * - lane (LANES in each etb_hist, below the partition gate)
     - reset, the lane has a byte to read or write, a drain, a clear, or BIST
   * - each etb_stage, etb_sort, etb_pmerge, etb_canon, etb_tans and etb_tblout
     - reset, the unit has work, or test_sel (the top's BIST) is high
   * - each row-bus data stage
     - that stage's input valid is high

The register that captures pg_valid runs on the free clock, so a new page opens the
partition gate one cycle later and no partition gate enable comes straight from a port. The
reset tree, the APB unit, the BIST sequencer, the builder's sequencer and the two row-bus
valid registers are small and also run on the free clock. Every gate enable comes from a
register, and the same register drives the macro enables behind the gate. A gate at a unit's
root is clocked ahead of the registers below it, and an enable path from those registers
loses that tree latency from its period. The enable registers are therefore placed next to
their gate.

A macro's enables (ce, ren, wen) are high only in a cycle that really reads or writes it.
For a lane macro that is a byte, a drain step, a clear step or a BIST step. For the top's
macros it is a staging write, a builder access, a link read or a BIST step. With no traffic
no macro is enabled.

The row-bus registers sit outside the block's idle gating. Only their own valid stops them.


Partition
=========

Ingest
------

A beat is accepted when pg_valid and pg_ready are both high, and byte k of the beat goes to
lane k. pg_ready is a register that is high only while the partition gate is open and no
reset, drain, clear or BIST holds it low. After an idle spell the captured pg_valid opens the
gate, so the first beat waits one or two cycles instead of being lost. A page is a whole
number of beats with pg_last on its last beat, and may not exceed 32,768 beats (256 KB). A
beat counter sets the page's length flag for a longer page, and counting goes on.

Lane
----

The byte's bin b addresses word b[7:2] of the lane macro on the read port, and field b[1:0]
of that word (bits 16f+15 to 16f for field f) holds the bin. In the next cycle the word is
updated and written back through the write port, with a write mask that covers one 16-bit
field, one edge after the read. The lane keeps the whole 64-bit word that it wrote last, with a valid bit. When
the next byte addresses the same word and the valid bit is set, that word replaces the read
data. The lane thus does not depend on what the macro returns for a read and a write of one
word at the same edge. A cycle without a byte, a clear and a drain each clear the valid bit. All four
16-bit fields are incremented in parallel and the write mask picks one, so no select sits
ahead of the adder. A byte that hits a bin holding 65,535 leaves it there and sets the
page's sticky saturation flag.

The forwarded increment is the critical path of the partition. The 240 ps read (218 ps with
the 10% derate), the 64-bit forward mux, a 16-bit incrementer, the saturation mux, the write
setup and OCV come to about 680 ps at SS in LVT against the 808 ps left after uncertainty.
Placed timing must confirm it in the first trial.

Drain
-----

After the last beat has been counted, pg_ready stays low until the histogram is clear
again. Every fourth cycle the drain reads word w (0 to 63) of every lane and writes zeros to
it through the write port. etb_hist_reduce adds each of the word's four bins over the lanes,
and one 19-bit count leaves a cycle in symbol order 0 to 255. The count link carries the
page's saturation and length flags on the beat of symbol 255. The drain stalls while
cnt_ready is low.

Clear
-----

After every reset release and every BIST run, the drain sequencer writes zeros to all 64
words of every lane in 64 cycles, sends no counts and holds pg_ready low, because neither a
reset nor an interrupted BIST leaves the macros empty.

BIST
----

While bist_run is high the partition accepts no new page. A page in progress is accepted to
its last beat and drained as usual. etb_hist_bist then runs March C- on all lane macros in
parallel, on whole 64-bit words with all-zero and all-one backgrounds, and keeps one fail
bit a macro. The clear follows, and bist_done rises with bist_fail valid. Both hold while
bist_run stays high. The engine takes about 640 cycles and the clear 64.

LANES
-----

LANES is 8 and the only other accepted value is 4, which trial synthesis may choose. With 4
lanes a beat takes two cycles (bytes 0 to 3, then bytes 4 to 7), the partition's rate halves,
and the page limit drops to 32,767 beats because a constant page of 32,768 beats would put
65,536 hits in one 16-bit bin. Every figure in this document assumes 8 lanes.


Top
===

Staging
-------

Each etb_stage writes its partition's counts into its staging macro at the symbol's address,
sums the page total T (27 bits), counts the present symbols n (1 to 256), records the
256-bit presence vector, latches the flags and gives the page a 16-bit page number. cnt_ready
is low while the macro holds a page that the builder has not released, and in reset. The
builder releases a page after its last read of the staging macro. Each partition therefore
has at most one page waiting.

Builder
-------

The builder serves staged pages round-robin and builds into a free table buffer. It starts
a page only when a buffer is free. The load reads the staged counts and drops the zero
counts. The sort passes use the sort list and the merge list macros (two 32-bit items a
word), and the last pass writes the sorted items back into the page's staging macro.
Package-merge reads the leaves from the staging macro and the previous list from one list
macro, and writes the new list into the other. The type bits of each list (leaf or package)
go into the table buffer being built. The selection then reads the type bits, and the
lengths and normalized counts follow in sorted order. The last pass runs in symbol order
and writes each symbol's entry with its canonical code and starting state, writing an
all-zero entry for every absent symbol so that no entry of an older table survives.

A macro read, a 22-bit add, a 22-bit compare and the next address take about 1,100 ps at
SS, which does not fit a cycle. Both input streams of a package-merge pass are therefore
read ahead into two-entry head registers, and each package's sum is formed as its word
arrives. The loop is then a register, a compare and a pop (about 550 ps), for 128
flip-flops and two cycles of fill a pass.

Table output, row bus, APB and BIST
-----------------------------------

etb_tblout streams finished tables in order of completion while the builder fills the other
buffer. etb_rowbus has two 513-bit stages (512 data bits and the valid). Each stage's data
register is gated by its input valid, the valid registers run on the free clock, and no
register of the row bus is reset. etb_apb holds the registers of the APB map and the
crossings. etb_bist raises bist_run to all partitions on a request, waits until every
partition reports bist_done and the staging units, the builder and the table link are empty,
runs March C- on the top's 8 macros through their wrappers' test ports (about 2,560 cycles)
and then acknowledges. Each engine thus starts only when the macros that it tests hold no
live data.


Table-build cycle budget
========================

The builder must finish a table every 8,192 cycles or less with all 256 symbols present. At
n = 256 every pass moves one item a cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Phase
     - Cycles
     - Derivation
   * - Load the staged counts, pre-sort runs of 8
     - 266
     - 256 reads and 10 of pipeline
   * - Merge sort, 5 passes (runs of 8 to 256)
     - 1,280
     - 5 x 256
   * - Package-merge, 10 passes
     - 4,860
     - list lengths 384, 448, 480, 496, 504, 508 and four of 510
   * - Head fill, 2 a pass
     - 30
     - 15 passes
   * - Selection from the 77 words of type bits
     - 100
     - one word a cycle and a few cycles a level
   * - Lengths and normalized counts, sorted order
     - 256
     - one item a cycle
   * - Canonical codes and starting states, symbol order
     - 512
     - a read and a write of the single-port buffer a symbol
   * - Total
     - 7,304
     - 888 cycles (11%) under 8,192

A package-merge list holds at most 2n - 2 = 510 items, and list j holds n leaves plus half
the items of list j + 1. The margin covers pass overheads that the figures above leave out.
The workload run measures the interval as FIGURE table_interval_cycles.


Throughput
==========

A 256 KB page is 32,768 beats, taken at one beat a cycle. The drain then costs about 262
cycles, 256 counts at one a cycle (limited by the staging macro's one write a cycle) and
about 6 cycles to fill the read and reduction pipeline and to raise pg_ready again. A page
therefore costs 33,030 cycles, and four partitions sustain 4 x 262,144 / 33,030 = 31.75
bytes a cycle, 0.8% below the nominal 32.

The gap is accepted. Ingest uses each lane macro's one read port every cycle, so the drain
cannot overlap a page. A 256-count buffer (4,864 flip-flops a partition) would cut the drain
to 64 cycles and still give only 31.93 bytes a cycle. The builder is not the limit, since
four pages take 4 x 7,304 = 29,216 cycles of building against 33,030 cycles of ingest. The
workload run measures the longest page-end gap as FIGURE page_gap_cycles, and the sustained
rate is stated from it.


Floorplan
=========

The die is a 2:1 rectangle (W = 2H). The four partitions stand in a row along the north edge
in index order from west to east, each below its own ingest ports. A 6 um strip along the
north edge holds the top's ingest port buffers. A band along the south edge holds the top.
There the staging macros stand below their partitions, the list and table macros towards
the middle, the row-bus stages near x = W/3 and 2W/3, and the table link, APB, clock, reset
and scan pins on the south edge. The row-bus pins sit on the west and east edges at the
band's height. Each count link runs straight south from its partition into its staging
unit, so no link crosses another partition.

First sizing
------------

These figures are the first sizing from the cell estimates. The outline is recomputed from
the first synthesis and fixed at RTL freeze.

A partition with cell area A_c needs (A_c + 8 x 234.1 um2) / 0.52 at 52% utilization, where
234.1 um2 is the 8.36 by 28 um lane macro. At 23,000 cells of about 0.11 um2 this is 8,470
um2. The band is 56 um tall, from 42 um macros, a 1 um halo above and below, and 12 um of
rows along the south edge for the port logic. The channels between partitions are 6 um wide,
half the 12 um limit. They hold no cells, because every signal between a partition and the
top leaves through the partition's north or south edge and the crossing wires run on M6 and
M7 above the partitions. The north strip is 6 um. With the partition height h and width w,

* H = 6 + h + 56 and W = 4w + 3 x 6,
* W = 2H and w x h = 8,470 um2,

give h = 106.3 um and w = 79.7 um. Rounded up, h is 107 um, H 169 um and W 338 um, which
leaves each partition 80 um wide (8,560 um2).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - band
     - 0 to 338
     - 0 to 56
     - top units, 8 macros, row-bus stages
   * - u_hist0
     - 0 to 80
     - 56 to 163
     - partition 0
   * - u_hist1
     - 86 to 166
     - 56 to 163
     - partition 1
   * - u_hist2
     - 172 to 252
     - 56 to 163
     - partition 2
   * - u_hist3
     - 258 to 338
     - 56 to 163
     - partition 3
   * - channels
     - 80 to 86, 166 to 172, 252 to 258
     - 56 to 163
     - no cells
   * - north strip
     - 0 to 338
     - 163 to 169
     - ingest port buffers

Lane slices
-----------

Four lane macros stacked on one partition edge would need 112 um (118 um with halos) in a
107 um partition. Each lane is therefore a slice, made of its macro with a 1 um halo and the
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
     - M1 and M2 rails, M5 straps over the cells and across the macros' M4 supply pins.
       The M5 straps are the partition's supply pins.
   * - etb
     - M1 to M7
     - M1, M2 and M5 in the band and the strip, M6 and M7 straps across the whole die that
       reach the partitions' M5 straps, and an M8 and M9 mesh under the bumps

M8 and M9 carry power only. The row bus runs west to east on M6 (and M4 where the band has
room), where its 513 wires take about 33 um of tracks at the 64 nm pitch. The count links
run north to south on M5 and M7 in the band.


Power grid and IR drop
======================

VDD and VSS bumps alternate on a 50 um array over the die, and the IR sources are the bump
positions on M9. Static drop must stay within 3% per rail at 1.25 times full load, which is
2.4% at full load because static drop scales with current. Because the drops of the two
levels add, the 2.4% is split into 2.0% at the top and 0.4% in the partition.

The enabled macros alone draw about 1 W/mm2, and an M8 and M9 mesh fed by point sources
already reads about 1.6%. Each bump is therefore modelled as its pad on M9, and the M8 and M9
straps are about 2 um wide with one strap of each rail every 5.4 um or less. For IR, enabled
macros draw 1.5 mW (64x64), 2.0 mW (256x32) and 3.0 mW (256x64).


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

Budgets are input and output delays against the port's own clock. Every input is driven by
BUFx4_ASAP7_75t_R and every output drives 5 fF, at both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Level
     - Ports
     - Budget
     - Set by
   * - etb
     - pgN_data, pgN_valid, pgN_last, and pgN_ready as output
     - 415 ps
     - the page source
   * - etb
     - tbl_data, tbl_valid, tbl_last, and tbl_ready as input
     - 335 ps
     - the page encoder
   * - etb
     - row_in_*, row_out_*
     - 375 ps
     - the scan engine
   * - etb
     - apb_*
     - 4 ns (apb_clk)
     - the APB fabric
   * - etb_hist
     - pg_data, pg_valid, pg_last, and pg_ready as output
     - 500 ps
     - the top's 415 ps plus 85 ps for the north strip buffer and its wire
   * - etb_hist
     - cnt_*, bist_*, rst_n
     - 400 ps
     - a split that leaves the partition 433 ps and the top 400 ps of the period, with
       the tree balancing both ends
   * - both
     - scan_* in shift
     - 40% of the 10 ns period
     - the tester


Power
=====

Power is standard-cell power at TT (0.7 V, 25 C) from the testbench's activity on the final
netlist, without the macros.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Figure
     - Activity
     - Target
   * - full load
     - +test=workload, the marked window of at least 10,000 cycles with all four partitions
       streaming random bytes, tables building and the row bus toggling at 50%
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

Leakage is the main idle term. SLVT is used only where timing needs it and the rest is RVT
and LVT.


Design for test
===============

Every flip-flop is a scan flop. Each partition has eight chains on scan_in[7:0] and
scan_out[7:0], which the top connects to scan_in[8N+7:8N] and scan_out[8N+7:8N] for u_histN.
The top has seven clk chains on bits 32 to 38 and one apb_clk chain on bit 39. No chain mixes
clock domains. The chains are stitched by location after the first global placement, and
until then the RTL ties scan_out to 0. In shift mode every clock gate is open through its test
enable and the reset synchronizers are bypassed.

All 40 macros have memory BIST (March C-), run through APB as described in Colborne-ETB
interface. Each macro has its own fail bit.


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
* A BIST request waits until the macros under test hold no live data, a rule that the plan
  left open. Starting at once would destroy accepted pages, staged counts and a table on
  the link.
* The normalized counts follow the cumulative rule of Colborne-ETB table algorithms
  (section Normalized counts). The usual one-pass rule, which gives the remainder to the
  last symbol, can make that count negative.
* Partitions are 80 um wide, not 79 um. 79 um leaves the partition 0.2% short of its area,
  and 80 um fills the row exactly at W = 338 um.
* The table-build budget counts two cycles of head fill a pass (7,304 cycles against the
  plan's 7,274).
