======================
Colborne-ETB interface
======================

Every clk-domain port is sampled and driven at the rising edge of clk, and every APB port at
the rising edge of apb_clk. A valid/ready transfer completes at an edge at which valid and
ready are both high. The source raises valid without waiting for ready and holds valid, data
and last until the transfer completes. Valid may be low between transfers. Signals ending in
_n are active low, and all others active high.


Ports of etb
============

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 1.2 GHz, 1.3 GHz or 1.4 GHz in func by speed grade (Colborne-ETB
       specification, section Speed grades), 100 MHz in shift
   * - rst_n
     - in
     - 1
     - async
     - core reset
   * - apb_clk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk. apb_clk may stop while clk runs. A core reset
       that begins and ends while it is stopped sets no EVENTS bit.
   * - apb_rst_n
     - in
     - 1
     - async
     - APB reset
   * - pgN_data (N = 0 to 3)
     - in
     - 64
     - clk
     - page beat of partition N, byte k in bits 8k+7 to 8k
   * - pgN_valid
     - in
     - 1
     - clk
     - beat valid
   * - pgN_last
     - in
     - 1
     - clk
     - last beat of the page
   * - pgN_ready
     - out
     - 1
     - clk
     - partition N accepts a beat
   * - tbl_data
     - out
     - 64
     - clk
     - table beat
   * - tbl_valid
     - out
     - 1
     - clk
     - table beat valid
   * - tbl_last
     - out
     - 1
     - clk
     - last beat of a table
   * - tbl_ready
     - in
     - 1
     - clk
     - page encoder accepts a beat
   * - row_in_data
     - in
     - 512
     - clk
     - row from the scan engine
   * - row_in_valid
     - in
     - 1
     - clk
     - row valid
   * - row_out_data
     - out
     - 512
     - clk
     - row_in_data two edges later
   * - row_out_valid
     - out
     - 1
     - clk
     - row_in_valid two edges later
   * - apb_psel
     - in
     - 1
     - apb_clk
     - APB select
   * - apb_penable
     - in
     - 1
     - apb_clk
     - APB access phase
   * - apb_pwrite
     - in
     - 1
     - apb_clk
     - write when high
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data
   * - apb_pready
     - out
     - 1
     - apb_clk
     - transfer may complete
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - transfer error
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, 0 in func
   * - scan_mode
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers and CTRL.CORE_RST, 0 in func
   * - scan_in
     - in
     - 40
     - clk or apb_clk
     - chain inputs. Bits 8N+7 to 8N are u_histN's chains, 32 to 38 the top's clk chains,
       39 the apb_clk chain.
   * - scan_out
     - out
     - 40
     - clk or apb_clk
     - chain outputs, bits as scan_in

Ports of etb_hist
=================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - clk
     - synchronous reset from the top's reset tree
   * - pg_data
     - in
     - 64
     - clk
     - page beat, byte k to lane k
   * - pg_valid
     - in
     - 1
     - clk
     - beat valid
   * - pg_last
     - in
     - 1
     - clk
     - last beat of the page
   * - pg_ready
     - out
     - 1
     - clk
     - partition accepts a beat
   * - cnt_data
     - out
     - 19
     - clk
     - count of one symbol
   * - cnt_flags
     - out
     - 2
     - clk
     - bit 1 length flag, bit 0 saturation flag, on the beat of symbol 255, else 0
   * - cnt_valid
     - out
     - 1
     - clk
     - count valid
   * - cnt_last
     - out
     - 1
     - clk
     - beat of symbol 255
   * - cnt_ready
     - in
     - 1
     - clk
     - staging accepts a count
   * - bist_run
     - in
     - 1
     - clk
     - run BIST, level
   * - bist_done
     - out
     - 1
     - clk
     - BIST and the clear after it have finished
   * - bist_fail
     - out
     - 8
     - clk
     - bit k set when lane k's macro failed, valid with bist_done
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - static
     - test mode, not used inside the partition
   * - scan_in
     - in
     - 8
     - clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - clk
     - chain outputs


Page ingest
===========

A page is 1 to 32,768 beats (256 KB) with pgN_last on its last beat. Byte k of every beat
is counted, so a page counts 8 bytes a beat. The order of bytes within a page does not
affect its table. A page is in progress from the edge that accepts its first beat to the
edge that accepts its last.

* While a page is in progress pgN_ready is high in every cycle, whether pgN_valid is high or
  not, unless the core is reset by rst_n or CTRL.CORE_RST. The source may therefore send one
  beat a cycle.
* pgN_ready falls at the edge that accepts the last beat. It rises again only after the
  page's last count has reached its staging unit, 263 cycles later when that unit is free
  (the specification's section Drain) and later while it still holds the previous page.
* Outside a page pgN_ready rises at the first edge at which pgN_valid is high and falls at
  the first edge at which pgN_valid is low. The first beat of a page is therefore accepted
  at the second edge at which pgN_valid is high, unless a drain, a clear, BIST or reset
  holds pgN_ready low.
* A page of more than 32,768 beats sets the length flag when its 32,769th beat is accepted.
  Counting goes on, and a byte that hits a bin already holding 65,535 in its lane is lost
  and sets the saturation flag. A bin that reaches exactly 65,535 does not set it. Within
  32,768 beats no bin can saturate.

With LANES = 4 a beat takes two cycles, pg_ready is low in the second, and the page limit is
32,767 beats.


Count link
==========

The count link runs from each partition's south edge to its staging unit. A page gives 256
beats, and beat s carries the count of symbol s (cnt_data, 0 to 524,280). cnt_last and the
page's flags are on beat 255, and the flags clear once it is accepted. cnt_valid is a
register, and a beat holds until accepted.

cnt_ready is high while the staging macro is free and stays high from the first to the
last beat of a page. It falls at the edge that accepts cnt_last and rises again when the
builder releases that page. A clear sends nothing on the link.


Table link
==========

A table is 257 beats, a header beat and then the symbol beats of symbols 0 to 255, with
tbl_last on the last. tbl_valid is a register, a beat holds until accepted, and beats of
one table may be separated by cycles with tbl_valid low. Tables leave in the order in which
they were finished.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Value
   * - 26:0
     - T
     - page total, the sum of the page's 256 counts
   * - 35:27
     - n
     - number of present symbols (count above 0), 1 to 256
   * - 36
     - saturated
     - the page's saturation flag
   * - 37
     - length
     - the page's length flag
   * - 53:38
     - page number
     - 0 for a partition's first page after reset, one more for each page, wrapping
   * - 55:54
     - partition
     - N of the partition that counted the page
   * - 63:56
     - 0
     -

.. list-table:: Symbol beat of a present symbol s
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Value
   * - 3:0
     - length
     - code length, 1 to 11
   * - 14:4
     - code
     - canonical code, right-aligned. The code's first bit on the wire is bit 4 + length - 1.
   * - 26:15
     - q
     - normalized count, 1 to 2,048
   * - 37:27
     - start
     - starting state, 0 to 2,047
   * - 63:38
     - 0
     -

The beat of an absent symbol is all zero. Every field follows Colborne-ETB table algorithms
for every page, including a page with the length or the saturation flag.


Row bus
=======

row_out_valid equals row_in_valid two clk edges earlier, at every edge and whatever the
state of rst_n. row_out_data equals row_in_data two edges earlier whenever row_out_valid is
high, and has no meaning otherwise. The bus has no ready and no reset. Two edges with
row_in_valid low define row_out_valid after power-up or after scan shift.


APB
===

The APB port is a zero-wait-state APB3 slave. A transfer completes in its access phase
(apb_psel, apb_penable and apb_pready high). apb_pready is a register that is high whenever
the APB unit is not in reset. apb_prdata and apb_pslverr are registers loaded at every edge
at which apb_psel is high and no transfer completes, which is the end of the setup phase and
of every access phase that waits for apb_pready. They hold their value between such edges,
so a read returns the register as it stood one apb_clk cycle before the completing edge. In
a write apb_prdata carries the addressed register's read value and has no meaning. A write
takes effect at the edge that completes it. apb_paddr[11:2] selects a word.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4554_4201
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - bit 0 BIST_REQ, bit 1 CORE_RST (release 1.4 and later). Other bits read 0 and
       ignore writes.
   * - 0x008
     - STATUS
     - RO
     - (state of the core)
     - bit 0 BIST_ACK, bit 1 BIST_BUSY, bit 2 CORE_RESET, bit 3 BIST_FAIL, others 0
   * - 0x00C
     - BIST_FAIL_HIST
     - RO
     - 0
     - bit 8N+k set when the macro of lane k in partition N failed
   * - 0x010
     - BIST_FAIL_TOP
     - RO
     - 0
     - bits 3:0 staging macros 0 to 3, bit 4 sort list, bit 5 merge list, bit 6 table
       buffer 0, bit 7 table buffer 1, others 0
   * - 0x014
     - EVENTS
     - RW1C
     - 0x0000_0000
     - bit 0 CORE_RESET_SEEN. Other bits read 0 and ignore writes. Release 1.2 and later.

A read of any other address returns 0 with apb_pslverr high. A write to any other address
or to a read-only register is ignored with apb_pslverr high. The neighbours of EVENTS
therefore answer as follows.

.. list-table:: Responses around EVENTS
   :header-rows: 1
   :widths: 12 44 44

   * - Offset
     - Read
     - Write
   * - 0x010
     - BIST_FAIL_TOP, apb_pslverr low
     - ignored, apb_pslverr high
   * - 0x014
     - EVENTS, apb_pslverr low
     - bit 0 = 1 clears CORE_RESET_SEEN, apb_pslverr low
   * - 0x018
     - 0, apb_pslverr high
     - ignored, apb_pslverr high

Releases 1.0 and 1.1 have no EVENTS register, and 0x014 answers there as 0x018 does.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 14 30 46

   * - Bit
     - Name
     - Read
     - Write
   * - 0
     - BIST_REQ
     - the value last written
     - 1 requests BIST, 0 withdraws the request (section BIST)
   * - 1
     - CORE_RST
     - the value last written
     - 1 holds the core in reset, 0 releases it (section Software core reset)
   * - 31:2
     -
     - 0
     - ignored

A write to CTRL completes without apb_pslverr and sets BIST_REQ and CORE_RST together, from
apb_pwdata[0] and apb_pwdata[1], at the completing edge. A read returns both with
apb_pslverr low. An APB reset clears both. A write meant to change one bit must therefore
carry the other bit's current value. Releases 1.0 to 1.3 have no CORE_RST, and bit 1 there
reads 0 and ignores writes.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Set while
   * - 0
     - BIST_ACK
     - BIST has finished and the fail registers are valid
   * - 1
     - BIST_BUSY
     - the core has taken BIST_REQ and is waiting for its macros to empty or testing, until
       BIST_ACK rises or the run ends without it
   * - 2
     - CORE_RESET
     - the top units' reset leaf is low
   * - 3
     - BIST_FAIL
     - BIST_ACK is set and any of the 40 fail bits is set

BIST_ACK, BIST_BUSY and CORE_RESET each pass from clk to apb_clk through two flops, so a
change in the core reaches STATUS at the second or third apb_clk edge after it. They cross
separately, and a read made as BIST_BUSY falls and BIST_ACK rises can show both set or
both clear. A core reset of the minimum length sets CORE_RESET for at least one apb_clk
cycle, which a read sees only if its setup phase ends in that cycle. Polling is sure to see
a core reset only if it lasts more than two apb_clk periods, 25 clk edges at 1.2 GHz, 27
at 1.3 GHz and 29 at 1.4 GHz. BIST_FAIL, BIST_FAIL_HIST and BIST_FAIL_TOP read 0 while
BIST_ACK reads 0.

EVENTS.CORE_RESET_SEEN records a core reset that polling of STATUS can miss. It is set at
every apb_clk edge at which STATUS.CORE_RESET is set, so a core reset of the minimum length
sets it at any phase against apb_clk. A write to EVENTS with bit 0 = 1 clears it at the
completing edge, and a write with bit 0 = 0 leaves it as it is. At an edge that both sets
and clears it, the set wins, so a clear written while the core is still in reset leaves the
bit set. Only an APB reset or a clear by software takes it to 0, and the APB reset clears
it whatever the core does. A core reset that outlasts the APB reset, as at power-up when
rst_n is released after apb_rst_n, sets the bit once apb_pready is high, so software
clears it at boot.


BIST
====

BIST runs March C- on all 40 macros with a four-phase handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Software
     - Core
   * - 1
     - writes CTRL.BIST_REQ = 1
     - sees the request through a synchronizer. If the request is armed and no partition
       still shows bist_done, the core sets BIST_BUSY and raises bist_run to every partition.
   * - 2
     - reads STATUS until BIST_ACK = 1
     - Each partition finishes the page in progress, drains it, runs its engine and its
       clear, and raises bist_done. When every partition is done and the staging units,
       the builder and the table link are empty, the top's engine runs on the top's 8
       macros. Then BIST_ACK rises and BIST_BUSY falls at the same edge, and the fail bits
       hold.
   * - 3
     - reads STATUS.BIST_FAIL and the two fail registers
     - holds the fail bits
   * - 4
     - writes CTRL.BIST_REQ = 0
     - drops BIST_ACK and bist_run at the same edge, and the partitions accept pages again
   * - 5
     - reads STATUS until BIST_ACK = 0 before another request
     -

A request is armed once the core has seen BIST_REQ low after leaving its own reset, and
each start disarms it. A request that is already set when the core leaves reset, or that is
held through a core reset, therefore starts nothing, and a CTRL register that powers up set
cannot start a test before the APB reset clears it. After a core reset software writes
BIST_REQ = 0 and then BIST_REQ = 1 once STATUS.CORE_RESET reads 0.

Software that holds BIST_REQ and finds EVENTS.CORE_RESET_SEEN set re-arms the request:

1. writes EVENTS = 1, which clears the bit,
2. reads STATUS until CORE_RESET = 0, then reads EVENTS again and starts over at step 1
   while it reads 1,
3. writes CTRL.BIST_REQ = 0 and then CTRL.BIST_REQ = 1,
4. reads STATUS until BIST_ACK = 1, as in step 2 of the handshake above.

A core reset during steps 2 to 4 sets the bit again, and the sequence repeats.

If BIST_REQ falls during a run, by a write or by an APB reset, the run goes on to its end
and stops without BIST_ACK. BIST_BUSY and bist_run then fall, and the fail registers read 0.
If BIST_REQ is 1 again when the test ends, the run ends with BIST_ACK.

The table link must be able to send for step 2 to end, so a BIST run waits while the page
encoder holds tbl_ready low. A page that never ends (no pgN_last) holds it too. The core
waits with BIST_BUSY set and no time-out, and only a core reset ends the wait. BIST leaves
every staging unit and table buffer empty and every lane macro clear, and the page numbers
continue.


Macro enables
=============

The macros' enable pins are not ports of the block, but the idle and load power rest on
them and the testbench watches them at the macros' pins. A macro is enabled in a cycle in
which its ce_in (a 256-word macro) or its ren_in or wen_in (a lane macro) is high. An enable
is high exactly in the cycles that end at an edge that reads or writes the macro, and the
accesses are those below and no others. we_in of a 256-word macro only selects a write while
ce_in is high, and it may be high at any other time (it stays high on a table buffer that is
not being read, idle or not).

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Macro
     - Accesses
     - When
   * - lane k of partition N
     - one read and one write for each byte of the lane (one byte a beat, two with 4
       lanes)
     - the read at the first and the write at the second edge after the edge that accepts
       the beat (with 4 lanes the second byte one edge later)
   * -
     - 64 reads and 64 writes, words 0 to 63 (the drain)
     - after a page's last beat, before the staging macro takes the page's count of
       symbol 255
   * -
     - 64 writes, words 0 to 63 (the clear)
     - within edges 5 to 69 after rst_n is released, and after each March C- of the
       partition
   * -
     - 320 reads and 320 writes (March C-)
     - while BIST is requested or running
   * - staging macro N
     - 256 writes, symbols 0 to 255 in order
     - the counts of partition N's page, as the count link delivers them
   * -
     - 256 reads, words 0 to 255 in order
     - the builder's load of that page
   * -
     - n writes, words 0 to n - 1 in order
     - the sort's last pass
   * -
     - 10 passes of n reads, each of words 0 to n - 1 in order (none when n = 1)
     - package-merge
   * -
     - n reads, words 0 to n - 1 in order
     - the normalized counts, after which the page is released and the next page's
       counts can follow
   * -
     - 1,280 reads and 1,280 writes (March C-)
     - the top's test, which accesses all eight top macros at one address in the same
       cycles
   * - sort list and merge list
     - the builder's accesses and the top's March C-
     - from a page's first load read until its table's header is on the link, and
       while BIST is requested or running
   * - table buffers 0 and 1
     - the builder's accesses, the link's reads and the top's March C-
     - as the lists, and while a table is on the link

Here n is the number of the page's present symbols. With no page, no table, no BIST and no
clear under way, no macro is enabled. No macro is enabled in any cycle from edge 7 after
rst_n is asserted to edge 3 after it is released, counted as in section Resets at the pins.


Resets at the pins
==================

Edges are rising edges of the reset's own clock, counted from the first edge after the pin
changes.

.. list-table:: rst_n asserted
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - At the pins
   * - 1 to 4
     - Nothing changes. Transfers on the ingest ports and the table link complete as usual.
   * - 5
     - pgN_ready and tbl_valid fall. A transfer at this edge still completes, and its beat
       belongs to the state that the reset discards.
   * - 6 on
     - No transfer completes on the ingest ports or the table link while rst_n stays low.
       The row bus and the APB port carry on.

.. list-table:: rst_n released
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - At the pins
   * - 4
     - The reset tree's leaves rise.
   * - 5 to 69
     - The partitions clear their histograms, and pgN_ready stays low.
   * - 70
     - pgN_ready rises if pgN_valid is high. The first beat offered is accepted at edge 71
       and counted.
   * - later
     - tbl_valid stays low until the first table after reset is finished. A table that was
       on the link when rst_n fell ends without tbl_last, and the next beat on the link is a
       header. No bit marks a header, so a page encoder that is not reset with the core must
       learn of a core reset out of band.

.. list-table:: apb_rst_n asserted and released
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - At the pins
   * - 1 and 2
     - Transfers complete as usual.
   * - 3 after assertion
     - apb_pready falls. A transfer in its access phase at this edge completes, and later
       access phases wait for apb_pready.
   * - 4 after assertion
     - CTRL and EVENTS are 0.
   * - 3 after release
     - apb_pready rises.
   * - 4 after release
     - The first transfer can complete, with correct read data and error.

A transfer that waits in its access phase through an APB reset completes at edge 4 after
release. A write in it takes effect, and a read returns the register as it stood at edge 3
after release.


Software core reset
===================

From release 1.4 software can reset the clk domain through CTRL.CORE_RST. While the bit is 1
the core is held in reset, and a write of 0 releases it. A software reset does to every unit
and port exactly what an rst_n reset asserted and released at the same clk edges does, so
the rst_n tables of section Resets at the pins apply. Their edges are counted from the first
clk edge after the apb_clk edge that completes the write. That clk edge can fall in the
capture window of CORE_RST's synchronizer, so every event can come one edge later. The APB
unit is not reset. CORE_RST acts in the functional mode only, and while scan_mode is 1 the
core's reset follows rst_n alone.

.. list-table:: Units and ports in a software reset
   :header-rows: 1
   :widths: 20 42 38

   * - Unit or port
     - While CORE_RST is 1
     - After the write of 0
   * - partitions, pgN_ready
     - pgN_ready falls at edge 5, and a beat accepted at that edge belongs to the state
       that the reset discards. Pages in progress and drains are discarded.
     - The partitions clear their histograms at edges 5 to 69 with pgN_ready low.
       pgN_ready can rise at edge 70. A page cut by the reset must be sent again from its
       first beat.
   * - staging units and builder
     - Staged pages and the table being built are discarded.
     - Page numbers start again from 0, and the builder serves partition 0 first.
   * - table link
     - tbl_valid falls at edge 5. Both buffered tables are discarded, and a table partly
       sent ends without tbl_last.
     - tbl_valid stays low until the first table after the reset is finished. Its first
       beat is a header, and it is built in table buffer 0.
   * - BIST
     - A run in progress is abandoned.
     - A BIST_REQ that is 1 when the core leaves reset starts nothing until it is written
       to 0 and then to 1.
   * - macro enables
     - No macro is enabled from edge 7.
     - No macro is enabled before edge 3. The clear then writes every lane macro.
   * - row bus
     - Rows pass as usual.
     - Rows pass as usual.
   * - APB port
     - Transfers complete as usual. CTRL holds both bits. STATUS reads CORE_RESET = 1,
       BIST_ACK = BIST_BUSY = 0, the fail registers read 0, and EVENTS.CORE_RESET_SEEN is
       set.
     - STATUS.CORE_RESET reads 0 again. EVENTS.CORE_RESET_SEEN stays set until software
       clears it.

The core's reset leaves move within one apb_clk period of each write, so the APB side of a
software reset keeps step with apb_clk. STATUS.CORE_RESET is set from the second apb_clk
edge after the write of 1 to the second edge after the write of 0, and
EVENTS.CORE_RESET_SEEN is set at the third edge after the write of 1. A read of EVENTS whose
setup phase ends at that third edge, as it does in a read placed straight after a
back-to-back pair of writes, still returns 0. Software therefore reads STATUS until
CORE_RESET is 0 before it reads EVENTS, and EVENTS then reads 1.

.. list-table:: Lengths of a software reset
   :header-rows: 1
   :widths: 34 15 17 17 17

   * - Writes
     - CORE_RST is 1 for
     - Core reset at 1.2 GHz
     - Core reset at 1.3 GHz
     - Core reset at 1.4 GHz
   * - a write of 1, then a write of 0 in the next transfer
     - 20 ns
     - 23 to 25 clk edges
     - 25 to 27 clk edges
     - 27 to 29 clk edges
   * - a write of 1 completing at the third apb_clk edge of an APB reset
     - 10 ns
     - 11 to 13 clk edges
     - 12 to 14 clk edges
     - 13 to 15 clk edges

These lengths are computed from the clk periods, with the edge at either end of the pulse
resolving either way in the synchronizer. In the testbench, whose simulators resolve no
edge either way, write pairs at swept phases gave 24 edges at 1.2 GHz and 26 at 1.3 GHz,
and the write at the third edge 12 and 13 (run metal-bench-1). CORE_RST stays 1
for at least two apb_clk periods between a write of 1 and a write of 0, because every APB
transfer takes two, so every software reset that no APB reset cuts short exceeds the
16-edge minimum of a core reset (Colborne-ETB specification, section Minimum lengths). It
does not always exceed the 25, 27 and 29 edges that a poll of STATUS needs to be sure of
seeing a core reset (section APB). Software learns that the reset took place from
EVENTS.CORE_RESET_SEEN, which every write pair sets.

The second row is the shortest software reset. A write of CORE_RST = 1 whose access phase
completes at the third apb_clk edge after apb_rst_n falls still takes effect, and the APB
reset clears CTRL at the fourth. The core is then in reset for 10 ns only, below the
16-edge minimum. The reset tree and the clock gates need 2 edges, so the core is still fully
reset as the table above gives. The APB reset also clears EVENTS, and the bit does not
record this reset.

An APB reset while CORE_RST is 1 releases the core. CTRL clears at the fourth apb_clk edge
after apb_rst_n falls, and the core leaves reset as after an rst_n release, counted from the
first clk edge after that apb_clk edge, unless rst_n still holds it. With rst_n high,
STATUS.CORE_RESET returns to 0 before apb_pready rises, so EVENTS reads 0 after such an APB
reset.

CORE_RST has no reset of its own. It powers up unknown and holds that value until the APB
reset clears it at the fourth apb_clk edge after apb_rst_n falls. If it powers up 0, the
core leaves reset at rst_n's release as section Resets at the pins gives. If it powers up 1,
the core's reset leaves rise at the later of edge 4 after rst_n's release and the fourth or
fifth clk edge after that fourth apb_clk edge. This is the window in which the core can
leave reset at power-up. When rst_n is released after apb_pready rises, CORE_RST is already
0 and the core leaves reset exactly as section Resets at the pins gives. No other order
between the two resets is required, but the APB reset must be applied at every power-up,
since nothing else clears CORE_RST.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Bytes of one lane that hit the same word or the same bin in consecutive cycles
     - The lane forwards its last written word, and every byte is counted. pgN_ready does
       not fall for it.
   * - Bytes of one value in different lanes of a beat
     - Each lane counts its own byte, and the drain adds the lanes.
   * - A new page against the drain or the clear
     - pgN_ready is low, and the beat waits until the histogram is clear.
   * - Counts of a partition whose staging macro still holds its previous page
     - cnt_ready is low, the drain stalls with its count held, and pgN_ready stays low until
       the drain ends.
   * - Staged pages of several partitions
     - The builder serves them round-robin, starting after the partition that it served
       last. After reset the search starts at partition 0.
   * - A staged page while both table buffers are full (tbl_ready held low)
     - The builder uses the buffers strictly in turn. It waits until the next one has been
       sent and then starts the page.
   * - Tables of different partitions on the link
     - They leave in order of completion, which is the builder's service order.
   * - APB access while the core is in reset
     - The access completes as usual. STATUS reads CORE_RESET = 1 and BIST_ACK = BIST_BUSY =
       0, and the fail registers read 0. A BIST_REQ = 1 written then is held in CTRL and
       starts no test. EVENTS.CORE_RESET_SEEN is set.
   * - A write of EVENTS = 1 at an edge at which STATUS.CORE_RESET is set
     - CORE_RESET_SEEN stays set.
   * - An APB reset during a core reset
     - EVENTS is 0 until apb_pready rises, and is set at the next edge if STATUS.CORE_RESET
       is still set then. A read that waited through the APB reset returns 0.
   * - BIST_REQ during a page, a drain or a table build
     - The page in progress is completed, drained, built and sent before the top's engine
       starts. A partition's engine starts after its own drain. Pages not yet started wait
       until BIST has ended.
   * - rst_n or CTRL.CORE_RST during BIST
     - BIST is abandoned. A BIST_REQ still set starts no new run until it is written to 0
       and to 1 again.
   * - BIST_REQ written in the write that clears CORE_RST (CTRL = 0x2, then CTRL = 0x1)
     - No BIST starts. The request reaches the BIST sequencer 2 or 3 clk edges after the
       write, before the core leaves reset, so it is not armed. BIST_BUSY stays 0 and
       BIST_ACK never rises. Software waits for STATUS.CORE_RESET = 0 and then writes
       CTRL = 0x0 and CTRL = 0x1, and that request runs.
   * - BIST_REQ written while CORE_RST is 1 (CTRL = 0x2, then CTRL = 0x3)
     - The core stays in reset with the request held, and the request starts nothing
       after the release until it is written to 0 and to 1 again.
   * - apb_rst_n during BIST
     - The core finishes the run and stops without BIST_ACK. If BIST_ACK was already set, it
       falls with bist_run.
   * - rst_n against a transfer
     - Transfers at edges 1 to 5 after rst_n falls complete, and none at a later edge while
       rst_n is low.
   * - CTRL.CORE_RST = 1 against a transfer
     - Transfers at edges 1 to 5 after the write complete, or 1 to 6 when the
       synchronizer takes the write one edge later, and none later while CORE_RST is 1.
   * - rst_n and CTRL.CORE_RST together
     - The core is in reset while either holds it, and it leaves reset after the later of
       the two releases.
   * - An APB reset while CORE_RST is 1
     - CTRL clears at the fourth apb_clk edge and the core leaves reset (section Software
       core reset).
   * - A write of CORE_RST = 1 completing at the third apb_clk edge of an APB reset
     - The core is reset for 10 ns, which still resets it fully (section Software core
       reset).
   * - Row bus against any other traffic or reset
     - No interaction.
