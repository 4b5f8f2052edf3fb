=========================
Colborne-ETB verification
=========================

The block is verified at its own ports by one self-checking testbench of etb
(``tb/etb_tb.sv``), written from the specification, and a behavioural reference
model (``tb/etb_model_pkg.sv``). The model builds each partition's histogram lane by
lane and derives the tables exactly as Colborne-ETB table algorithms describes. It
checks its own results as it goes (lengths 1 to 11, a Kraft sum of exactly one,
prefix-free codes, normalized counts of at least 1 that sum to 2,048), and each run
starts with a self-test in which two broken tables must be caught.

Every table beat is compared with the model. Tables are matched by the partition and
page number of their header, so the order between partitions is not checked. The
testbench also checks the row bus (every row two clk edges later, reset or not), APB
reads, read data that holds between transfers, the reset latencies at the pins, that
no handshake completes while the logic behind it is in reset, and that handshake
outputs move only at an edge of their own clock.

Macros at their pins
====================

The simulation models of the three macro types (``models/``) count their own reads and
writes and show their enable levels through a package of each model
(fakeregfile_64x64_test, fakeram7_256x32_test and fakeram_256x64_test). The testbench
finds the 40 instances by their names and reads these packages, so it reaches nothing
inside the design and runs unchanged on the netlists. In every cycle after the first
reset it checks the rules of Colborne-ETB interface (section Macro enables):

* each enable (ren_in and wen_in of a lane macro, ce_in of a 256-word macro) is high
  exactly in the cycles before the edges that access the macro;
* a lane macro is enabled only while its partition has a page, a byte in flight, a
  drain, the clear after a core reset (up to edge 72 after release) or a BIST request;
  the sort and merge lists only from a page's first load read to its table's header on
  the link, or with a BIST request; the table buffers also while a table is on the link;
* no macro is enabled in any cycle of the idle run, nor from edge 7 after rst_n is
  asserted to edge 3 after its release;
* every access of a staging macro comes in the order of that section, with the n writes
  of the sort, ten package-merge passes that each read words 0 to n - 1 once and in
  order, and the n reads of the normalized counts (1,270 passes checked over the twelve
  runs);
* at every point where no traffic, no BIST and no clear is under way, each lane macro
  has made exactly the reads and writes that the accepted beats (one of each a byte),
  the drains (64 of each), the clears (64 writes) and the acknowledged BIST runs (320
  reads and 384 writes with the clear) account for; a BIST run that ends without an
  acknowledge starts the count again;
* each acknowledged BIST has accessed all eight top macros at one address in 1,280 read
  cycles and 1,280 write cycles.

The window checks allow a whole drain, including its stalls, and the clear up to edge 72,
so an enable inside those windows is held to the exact counts only. we_in of a 256-word
macro is not an enable and is not checked, because it only selects a write while ce_in
is high. It is high through the idle run on both table buffers, which the idle run
reports.

The models take one fault a macro, set by the testbench and off in every other run: a
bit stuck at 0 or 1, a bit that cannot rise or cannot fall, an idempotent, inversion or
state coupling from a cell of another word, a write that also lands in another word, and
a read that returns another word. The model keeps the faulty word beside the good array,
so that removing the fault leaves the contents that the design wrote.

Testbench runs
==============

The sign-off command runs each of these once on the RTL and, in its gate-level check,
on both netlists from three random starts and from all ones. All twelve take 6.9 s in
Verilator on the RTL (one core).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - One short page per partition so four tables queue at the builder, then all four
       partitions streaming random bytes with the row bus at 50% and tbl_ready mostly
       high. Prints table_interval_cycles, page_gap_cycles, the power window and the
       builder's phase figures.
   * - idle
     - Clocks running, no traffic. Nothing may move, and no macro may be enabled.
   * - one_partition
     - Partition 0 streaming with its tables building, the rest idle.
   * - bist
     - BIST of all 40 macros through APB from idle, during a page and during a table
       build, and pages straight after BIST. The acknowledge may not come sooner than
       the partitions' and the top's March C- and clear take. Then eight more BIST runs
       with faults in the macro models, each of which must set exactly the fail bits of
       the faulty macros and STATUS.BIST_FAIL (section BIST with faults). After every
       acknowledge STATUS is read again and must show BIST_ACK without BIST_BUSY.
   * - pages
     - Same-word bytes in one lane (0x41 then 0x42), the same byte two cycles apart,
       valid gaps, small alphabets, two one-beat pages of 0x00 back to back, one-beat
       pages first after reset and after idle spells.
   * - buffers
     - Tables of 26, 1 and 2 symbols, each into a buffer that last held a 256-symbol
       table, a constant page, and tbl_ready stalls.
   * - long_pages
     - The 256 KB page of 200 symbols of count 1 and 56 near 4,677, a page one beat over
       the length limit, a constant page that saturates every lane, a page in which only
       lane 7 saturates field 2, and a short page after each flagged page.
   * - reset_core, reset_apb, reset_both
     - Each reset alone and both together at their minimum lengths in mid-traffic, with
       an access in the first cycle after each reset ends.
   * - reset_sweep
     - Resets placed on successive cycles of the BIST request, acknowledge and release
       crossings (41 points).
   * - random_start
     - Random start state at both minimum reset lengths, core released first. STATUS
       must read zero after power-up, because a CTRL register that powers up set may not
       start a test.

Release 1.2's bench is the released one with eco/etb_tb.patch applied, and keeps the
twelve runs. The patch adds the EVENTS tests to five of them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - EVENTS tests
   * - bist
     - EVENTS reads 1 after power-up, a write of 0 leaves it set and a write of 1 clears
       it. 0x010 reads without an error and refuses a write, 0x014 answers both, and
       0x018 refuses both. BIST_REQ is held while a minimum core reset falls between two
       polls of STATUS; 50 polls must see neither the reset nor a BIST run, and the
       re-arm sequence of Colborne-ETB interface (section BIST) must then reach BIST_ACK.
   * - reset_core
     - The four mid-page resets land at a random beat of a 64-beat page, and the run
       fails unless all four find their page open. 16 minimum resets at random phases
       between two polls 70 ns apart must each set EVENTS, and the polls must miss at
       least one. A clear completes at edges 1 to 4 after the reset leaves rise: up to
       edge 2 the set wins, at edge 4 the clear takes effect.
   * - reset_apb
     - An APB reset alone clears EVENTS.
   * - reset_both
     - Both resets in all four orders of assertion and release, each starting with
       EVENTS set, and a clear written while the core reset is held.
   * - reset_sweep
     - EVENTS is cleared at each point and read after the core and the APB reset, and
       the request is re-armed after a core reset.

The released check that 0x014 returns an error is the one row that the change makes
different, and the patch removes it. On release 1.1's RTL the patched bench fails five
runs at both periods, on 0x014's error and on the missed minimum reset. make
sim-cases-eco runs reset_core on an ECO whose clear wins over the set, which must fail
with "the set must win".

BIST with faults
----------------

The eight runs with faults follow the three clean ones in the bist run. Runs 0 to 3 each
put a stuck-at 0, stuck-at 1, no-rise or no-fall fault into three lane macros of every
partition, three staging macros and three of the 256x64 macros, so that every kind stands
at the first, the last and an inner word of every partition's lanes, of the staging
macros and of the 256x64 macros, while 22 macros stay whole. Run 4 puts the 24
combinations of coupling and address faults (idempotent with either value, inversion and
state coupling, each with the aggressor below and above the victim, and a write or a read
that reaches another word) into 24 lane macros and six of them into six top macros. Runs
5 and 6 have one faulty macro each, bit 13 of word 0 of lane 6 in partition 2 that cannot
fall and bit 40 of word 131 of the merge list stuck at 1, and run 7 has none. All 104
faults are flagged and no whole macro fails, so every class that Colborne-ETB
specification (section Memory test) claims is caught in these cases. A fault in word 0
that cannot fall is caught only by the ascending elements after the first, which is how
these runs catch a test that skips part of those elements.

Runs outside sign-off
=====================

These runs use the simulator and are make targets of ``tools/sim.mk``. Neither is in the
sign-off command's runs, one because it is too long, the other because that testbench may
not set a parameter.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Target
     - Content
     - Time
   * - sim-page-wrap
     - The top's testbench with +test=page_wrap: 65,538 one-beat pages on partition 0,
       about 37 million cycles. Every table is checked, and the header's page number must
       go from 65,535 to 0 exactly once.
     - 56 s (4 min 13 s in Verilator)
   * - sim-lanes4
     - The partition alone (``tb/etb_hist_tb.sv``) with LANES = 4 set on the simulator's
       command line. Random, constant and word-sharing pages, valid gaps, count link
       stalls, a constant page of 32,767 beats (no flag) and one of 32,768 (length and
       saturation flags), March C- with and without a faulty lane macro, every count
       against the bench's own lane-by-lane count, cnt_data[18] and bist_fail[7:4] at 0,
       and the lane macros' access counts.
     - 0.3 s with its build
   * - sim-cases
     - Each new testbench check once on a bad design from tests/cases (below).
     - 56 s

``make sim-cases`` applies each patch to a copy of the RTL and runs the testbench, which
must fail with the error named.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Bad design
     - Run
     - Error
   * - bench_bist_ascending_from_word4: the lane engine starts its ascending elements at
       word 4
     - bist
     - 32 lane macros off their count (20 operations fewer a march)
   * - bench_hist_bist_lane6_unchecked: lane 6's read errors never reach its fail bit
     - bist
     - a lane 6 macro passed with a fault
   * - bench_pmerge_leaf_issue_bit5: bit 5 of the leaf read counter stuck at 1
     - pages
     - a staging read past the last leaf of a package-merge pass
   * - bench_lane_read_on_flag_clear: a lane reads once more as the page's flags clear
     - pages
     - 32 lane macros off their count
   * - bench_busy_with_ack: BIST_BUSY stays high with BIST_ACK
     - bist
     - STATUS 0x3 on the read after the acknowledge
   * - bench_lanes4_second_half_bytes: with 4 lanes the second cycle takes the wrong bytes
     - sim-lanes4
     - wrong counts on the count link
   * - bench_page_number_saturates: the page number stops at 65,535
     - page_wrap
     - page 65,535 arrives where page 0 is due

Figures
=======

All figures come from the RTL frozen at commit d65bff0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Figure
     - Value
     - Run
   * - table_interval_cycles
     - 7,383
     - +test=workload, mean over 7 intervals with a page queued
   * - page_gap_cycles
     - 263
     - +test=workload
   * - build_sort_cycles
     - 1,830
     - +test=workload, mean over its eight 256-symbol builds
   * - build_package_merge_cycles
     - 5,004
     - +test=workload
   * - build_tans_cycles
     - 286
     - +test=workload
   * - build_canon_cycles
     - 259
     - +test=workload
   * - build_cycles
     - 7,379
     - +test=workload
   * - table_out_cycles
     - 285
     - +test=workload, header to last beat with tbl_ready high in 90% of cycles, over
       12 tables
   * - power_window_start_ns, power_window_end_ns
     - 405.254, 20,396.421
     - +test=workload
   * - page_gap_cycles with LANES = 4
     - 264
     - make sim-lanes4

Mutants
=======

The sign-off command's mutant check passes on both levels. Two earlier survivors are now
caught: ``etb_hist_bist``, ``next_down`` stuck at 1 in the address (the ascending
elements start at word 4 and skip 20 operations), by the lane access counts in the bist,
reset_sweep and random_start runs and by the faults in word 0 that cannot fall in the
bist run; and ``etb_pmerge``, ``leaf_issue_left[5]`` stuck at 1 (up to two staging reads
past the last leaf of a pass), by the staging macro's order in every run with a page of
more than one symbol. This survivor remains.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test catches it
   * - ``etb_stage``, ``accept`` stuck at 1 in the page flags' load
     - Only a core reset that reaches the stage at the edge that brings a partition's last
       count onto the link shows it, and only at the stage's own page_flags until the next
       accepted last beat reloads them. The builder never reads the flags in that time,
       which ``make proof-stage-mutant`` proves (section Proofs).

Proofs
======

The survivor in the page flags' load of etb_stage shows at the stage's own page_flags.
When a core reset reaches the leaves at the edge that puts a partition's last count on
the link, cnt_valid and cnt_ready clear at that edge but cnt_last stays high for one
more cycle, so the mutant loads the flags of the discarded page and the original keeps
those of the page before. ``make proof-stage-mutant`` proves that this never reaches
the builder. A copy of etb_stage with the mutation is placed beside each of the four
stages of the core and sees the same inputs. From a common power-up state, every other
output of the two copies and the inputs of their staging macros are equal in every
cycle, and their flags are equal whenever the builder loads a table header, the only
place where it reads them. The proof is unbounded, by k-induction of depth 6 on smtbmc
with Yices, and it also passes with Z3 and with abc pdr (``PROOF_SOLVER=z3`` or
``pdr``). It assumes functional mode, a regular clock and core resets of at least the
16 cycles that the Colborne-ETB specification gives (section Resets). The lanes and
memory test of the partitions, the units of the builder, the macros, the row bus and
the APB side are cut, so their outputs are free. Shift mode and shorter resets are not
covered. ``make proof-stage-mutant-case`` runs the same proof on a stage that comes out
of reset ready, and the proof must be refuted. Both run in continuous integration.

Project checks
==============

``make own-checks`` runs the checks that the sign-off command does not make: scan
shift through every chain of both final netlists, a four-state run of the RTL and of
the top's netlist with no unknown control output after reset, flat timing across the
hierarchy at every corner and mode, the partition's views against flat timing, BIST
of all 40 macros on the final netlists with each macro in turn given a stuck cell
(``make check-bist-gates``), the SLVT share of each level and of the whole, idle and
one-partition power against full load, the summed IR drop of both levels, and the
partition's utilization and channels. Every check runs even when an earlier one fails,
and the target fails at the end if any did.

The checks that depend on the clock run at both speed grades (Colborne-ETB
specification, section Speed grades) on the one layout: flat timing and the view
comparison in the functional mode with each grade's constraints, power with the
testbench's clk at the grade's period, the drop with each grade's stated macro draws and
drop shares, and BIST on the final netlists. The shift mode, scan, the four-state runs,
the SLVT share and the partition's fit do not depend on the grade and run once. Each
result line names its grade (1200, 1300, or 1200/1300 for a check made once).

``make own-check-cases`` shows each check failing on a bad input from tests/cases,
among them a partition over the SLVT share while the whole block is under it, a
testbench run at 0.833 ns against the 1.3 GHz constraints, and a 1.3 GHz design
description that no longer matches the release's. The drop check takes every macro at
the draw that the requirements state, where the sign-off command's own drop check adds
that draw to the macros' Liberty power. Flat timing counts the port budgets from the
register that the top's run on the partition's views takes, as sign-off does, and
``make check-view-timing`` compares that run with flat timing at every partition port.
The constraints set no slew limit on clock paths, so no measurement of the tree's slew at
every pin is needed beyond the sign-off command's clock-pin slew check.

Flat timing in shift mode reads the shift constraints as they stand, with scan_en at 1.
The kit's clock gates have an arc from CLK to GCLK with no condition and pass the clock
while SE is 1, so every register behind a gate, the RTL's and those that synthesis infers
in release 2.1, is timed in shift mode. The check counts the register clock pins that carry
a clock in each mode, those behind a gate among them, and fails on any pin without one but
the tied clock pins of unused spare flops, which it lists. With gates that pass no edge
(``make check-flat-timing-gates-case``), 7,988 of the 8,142 clock pins of release 1.1's
layout have no clock, and the check fails. Its figures for releases 1.1 to 2.0 were rerun
with the count and are unchanged: release 2.0's +8.6 ps shift-mode hold at FF, on an APB
register, is the worst over both the gated and the ungated registers (+11.4 ps behind
gates).

``make sim-reset-length`` pulses rst_n low for the specification's minimum of 16 clk
edges, 200 times, with the leaf's fall stepped across the apb_clk period in 50 ps steps,
at 0.833 ns and at 0.769 ns. Every pulse must set the STATUS.CORE_RESET synchronizer for
at least one apb_clk edge, and a read in that cycle must return CORE_RESET. The leaf must
be low for exactly 16 periods, and pg_ready must fall at edge 5 and rise at edge 70 after
release. All 200 pulses were captured at both periods, with a worst capture margin of
1.68 ns at 0.833 ns and 1.17 ns at 0.769 ns. ``make sim-reset-length-case`` shows 12 edges
at 0.769 ns missed at 15 of 200 phases. The simulation has no capture window, so the
150 ps window allowed for setup and hold is checked by arithmetic only, and the test reads
the synchronizer by a hierarchical reference, so it runs on the RTL alone. It does not
show that software polling STATUS, which loads it every second apb_clk cycle, catches a
16-edge reset; that is the purpose of release 1.2's EVENTS register, whose tests in
reset_core show the polls missing 11 of 16 such resets at 0.833 ns and 13 of 16 at
0.769 ns while EVENTS records every one. Both targets are in make ci.

Spare cells
===========

Release 1.3 adds spare cells and no logic (Colborne-ETB specification, section Spare
cells). Its four configurations take the design descriptions of the released ones unchanged
(scripts/spare_design.py), so the testbench runs of each level are those of its release, on
the spare netlists in the gate-level check. The checks below cover what the spares change.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - Content
     - Run
   * - ``make check-spare-spacing``
     - Every functional register of each spare layout within 20 um of a whole group. The bad
       case, a copy of a spare database with one group removed, must fail.
     - own-checks-spare-1
   * - ``make check-scan``
     - Every chain of the spare netlists traced, with every functional flop in a chain and
       every unused spare flop outside all of them.
     - own-checks-spare-1
   * - ``make check-flat-compare-spare``, ``make check-hist-compare-spare``
     - Flat timing of the top compared endpoint by endpoint with release 1.2 at every
       corner and mode at both grades, and the partition alone with release 1.1, its port
       budgets counted from the release's reference register. The bad case, the partition
       at a 500 ps clock, must fail.
     - spare-flat-1
   * - ``make spare-trial``
     - One group at each level on copies, through the sign-off checks that see a spare.
     - spare-trial-1
   * - ``make metal-trial``
     - A spare flop and spare gates connected on a copy of the top's spare database, in
       metal alone.
     - metal-trial-1

The spacing check finds the unused spares by their connections, every input on a spare tie
net and no load on any output, and takes a group as whole while none of its spares is
used. It measures from each register's centre to the centre of the bounding box of each
whole group's cells, Manhattan, and reports the farthest register of each level, which is
18.68 um in the partition. At the top it fails on 122 registers: 85 in the band, up to
36.23 um from a group, where the free sites near them hold no group, and the 37 registers
of the north strip, where no group may sit (run own-checks-spare-1). The check stays in as
a listed miss. The spare stage measures the same rule on its own placement and reports
the registers beyond 20 um.

The scan check tells an unused spare flop by the same connections, never by its name. It
fails on an unused spare flop in a chain and on a functional flop outside every chain.
The chains must hold the same flops as release 1.2's (8,103 in 40 chains, run
own-checks-eco-1).

The flat comparison keeps release 1.2's rule (run eco-flat-1), under which a loss of more
than 5 ps counts only where less than 50 ps are left. The top's baseline is release 1.2,
from which it starts, and the partition's release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - Release 1.3
     - Run
   * - top, flat setup at SS, 0.833 ns
     - +43.2 ps
     - +43.3 ps
     - spare-flat-1
   * - top, flat setup at SS, 0.769 ns
     - +5.7 ps
     - +5.3 ps
     - spare-flat-1
   * - top, flat hold at FF
     - +11.6 ps
     - +11.6 ps
     - spare-flat-1
   * - partition, setup at SS, 0.769 ns
     - +26.4 ps
     - +26.4 ps
     - spare-flat-1
   * - partition, hold at FF
     - +11.3 ps
     - +11.3 ps
     - spare-flat-1

Both sides of each row were timed in the same run. The top's figures before agree with run
own-checks-eco-1. The partition is timed alone with its own port budgets, counted in both
layouts from the release's reference register, since a change of 0.1 ps in the clock
arrivals moved the reference and, in the comparison's first form, cost scan_out[4] and
scan_out[5] 14.8 ps of budget at FF with no path changed. Sign-off reads the spare
partition at +26.9 ps of setup at 0.769 ns and +12.0 ps of hold at FF (runs
etb_hist_spare_1300-signoff-1 and etb_hist_spare-signoff-1), against release 1.1's +26.4
and +11.4 ps.

The one-group trial (``make spare-trial``) places a single group at each level on copies
of the start databases in build/spare_trial, and writes configurations that point the spare
ones at the copies. The checks that see a spare (frozen, equiv, rtl, slack, constrained,
electrical, clocks, lvs, drc and gatesim) run on them before the groups are placed in full,
to show how each treats a register with no clock, tied inputs and open outputs, and how the
electrical check treats a tie net of 19 inputs. The spacing rule is not applied to the
trial, which has one group.

The metal-only trial follows the steps of Colborne-ETB integration notes (section Spare
cells) on a copy of the top's spare database. A spare flop goes on an apb_clk leaf and into
the APB chain, fed by spare gates, and the copy must pass the frozen check with base_layers
kept, and DRC. The scan check must then count the used flop as functional, and the spacing
check and the group listing must no longer count its group as whole. The trial is not
released.

Software core reset
===================

Release 1.4 adds CTRL.CORE_RST (Colborne-ETB specification, section Software core reset).
Its RTL and testbench changes are patches applied after release 1.2's to copies in
build/etb_metal, and its two configurations take the design descriptions of release 1.3's
top with those copies (scripts/metal_design.py, checked in CI with a stale case). The tests
sit in the bench's twelve runs. The bench treats rst_n and CORE_RST as one reset sampled at
each clk edge, so every model check sees a software reset as an rst_n reset at the same
edge.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - Content
     - Run
   * - reset_core
     - 32 shortest write pairs (CTRL = 0x2, then 0x0) swept in phase against clk with four
       partitions streaming, the leaves' low time counted in clk edges against the
       interface's lengths, a STATUS poll at one of four positions and a read of EVENTS
       after each, and a software reset on a table on the link.
     - metal-bench-1
   * - reset_apb
     - An APB reset while CORE_RST is 1, which releases the core, and a CTRL write that
       completes at the APB reset's third apb_clk edge, at two phases, which must still
       reset the core fully.
     - metal-bench-1
   * - bist
     - CTRL read-back of both bits, BIST_REQ held through a software reset, CTRL = 0x2 then
       0x1, which starts no BIST, a request after STATUS.CORE_RESET reads 0, which
       completes, and a software reset during a BIST run.
     - metal-bench-1
   * - reset_both
     - CORE_RST and rst_n overlapping in both orders, and shift mode with CORE_RST set.
     - metal-bench-1
   * - every run's power-up, random_start
     - The first pgN_ready edge at its known edge with rst_n released after apb_pready, and
       in the interface's window with rst_n released first.
     - metal-bench-1
   * - ``make check-powerup-gates``
     - random_start and idle on the final netlist at both periods from every flop at 0, at
       1 and at a random draw. The bad case, a netlist whose CORE_RST ignores the APB
       reset, must fail.
     - metal-bench-1
   * - ``make sim-cases-metal``
     - Five bad designs, each caught by its run for its reason.
     - metal-bench-1
   * - ``make check-scan``
     - The new flops in their chains (35 and 39), the unused spare flops outside.
     - own-checks-metal-1
   * - ``make check-flat-compare-metal``
     - Flat timing compared endpoint by endpoint with release 1.3 at every corner and mode
       at both grades, with release 1.3's reference registers for the port budgets.
     - metal-flat-1
   * - ``make drc-windows``
     - The sign-off drc check's windows that hold the change's new wires and vias, and the
       runs that drew each. The bad case, release 1.3's tie nets against its one run, must
       fail.
     - metal-signoff-1

Coverage and mutants of the patched bench are the sign-off command's (runs
etb_metal-signoff-1, in CI with coverage, and make signoff with mutants).

1.4 GHz die
===========

Release 2.0 runs release 1.4's patched bench at 0.714 ns on copies in build/etb_1400, with a
patch of its own (derivative/etb_tb.patch) that raises reset_core's watchdog from 80,000 to
120,000 clk cycles. Most of that run waits on apb_clk, so it takes more clk cycles at a
shorter period: it ended at clk 80,528 at 0.714 ns and stopped on the old limit (run
derivative-bench-1). No other run or check changed. Its two configurations take design
descriptions written by scripts/derivative_design.py, checked in CI with a stale case.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Check
     - Content
     - Run
   * - the twelve runs on the RTL
     - all pass at 0.714 ns, with the figures of the specification's section Bench figures
       at each grade
     - derivative-bench-1, etb_1400-signoff-1
   * - the twelve runs on both final netlists
     - all pass in four states; the shortest write pair holds the core 28 to 29 clk edges,
       and 14 when an APB reset cuts it
     - derivative-signoff-1
   * - release 1.4's five bad designs
     - each caught by the same run and message as at 1.2 and 1.3 GHz (make sim-cases-1400)
     - derivative-bench-1
   * - rst_n at 16 edges, and at 13
     - 200 of 200 pulses captured at 16 edges; at 13 edges (9.3 ns) some go unseen, so the
       case fails as it must
     - derivative-bench-1

The margins of the other runs against their watchdogs at 0.714 ns are 24% to 46%, but
reset_sweep's is 7.9%: it is partly paced by apb_clk too, and would reach its limit near a
clk period of 0.62 ns.

Power recovery on the 1.4 GHz die
=================================

Release 2.1 changes one RTL file, the lane (lowpower/rtl_lane_forward.patch), and runs
release 2.0's bench unchanged on copies in build/etb_1400_lp. The bench checks the table
link only while data is valid, so ``make compare-rtl-lp`` also runs release 2.0's twelve
runs on both RTLs with a recorder around the bench (tests/rtl_recorder.sv) and compares
every output port in every clk cycle (scripts/rtl_compare.py). A difference is allowed only
where the interface leaves the output free in that cycle: tbl_data and tbl_last while
tbl_valid is low, row_out_data while row_out_valid is low, apb_prdata outside a read's
access phase and apb_pslverr outside an access phase. Both RTLs are equal in every cycle of
all twelve runs, with no difference at all, in 17.5 s at three runs side by side. The case
(``make compare-rtl-lp-case``) makes the table link's read-ahead queue one entry shallower:
the bench passes it, since the interface allows gaps, and the comparison fails at cycle
1,008 on tbl_valid.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Check
     - Content
     - Run
   * - the twelve runs on the RTL
     - all pass at 0.714 ns with the figures of release 2.0
     - etb_hist_1400_lp-signoff-1
   * - mutants of sign-off's draw
     - partition 30 of 30 caught, all 14 of the lane among them; top 29 of 30, release
       2.0's survivor in the stage unit
     - etb_hist_1400_lp-signoff-1
   * - both RTLs at every output
     - equal in every cycle of the twelve runs
     - make compare-rtl-lp
   * - the placed partition against its RTL
     - equal, with the inferred gates proved as enables from the synthesis run's hints;
       a copy with two gate inputs exchanged is refused
     - make equiv-etb_hist_lp

A second mutant draw of the partition, with another seed and not sign-off's own, left two
lane mutants that no run kills: bit 5 of write_address held at 1 on its hold path, which
matters only while no write is pending, and forward_select without its reset, which is 0
from the second reset cycle and read only with a pending write. Both look unobservable at
the ports. They are not proved so, and no test was added for them.

The recovery stage is a check of its own kind: flat timing of both levels at every corner
and mode judges each batch, and a batch that costs it goes back. Its case
(``make recover-lp-case``) runs the first batch on a copy of the top's ECO database with a
floor far above every figure, so that any loss must undo it, and passes only if the log
shows the batch undone on a flat figure. A first form of the case, with margins far below
zero, passed on a stage that stopped on its own slack before flat timing saw the batch; it
was mended to require the flat verdict (run lowpower-recover-1). The stage leaves alone
cells with no timed path, because the flow's timer gives the scan enable's tree, which the
constraints hold constant, no slew, while sign-off checks it: the first form of the
recovery put one of its inverters at 346 ps against the 320 ps limit, and sign-off failed
(run etb_1400_lp-signoff-2). No check of the project's own reads the slew of such nets;
sign-off's electrical check is the one that does.

On the top's final layout the flow's timer reads scan_in[32] into a row-bus stage's scan
input at -14.1 ps in the functional mode, both before and after the recovery, where
sign-off reads +11.6 ps and flat timing +9.8 ps. The flow's timer launches that port's
budget from the clock of u_builder.u_tans.remainder[3][13] (544 ps at SS). The cause of the
difference was not traced, so the flow's own top-level slack is not a figure that
release 2.1's records rest on.

Fail registers through a core reset
===================================

Releases 1.5 and 2.2 add one test to the bench and two of its rounds to the bist run, in a
patch of their own (failvec/etb_tb.patch) on copies of release 1.4's and release 2.1's
benches. Each round puts one stuck cell in staging macro 0 (word 17, bit 3 at 1) or in lane
5 of partition 2 (word 40, bit 21 at 0), runs BIST to BIST_ACK, resets the core and reads
STATUS, BIST_FAIL_HIST and BIST_FAIL_TOP in twelve back-to-back transfers. The reset is a
16-edge rst_n pulse at eight phases against apb_clk or a write of CTRL = 0x3 followed by
the reads. A read loaded at the first or second apb_clk edge after the reset's leaves fall
must return STATUS 0x9 or the failing bit, STATUS never reads BIST_ACK = 1 with BIST_FAIL =
0, a fail register read ahead of a STATUS read with BIST_ACK = 1 must show its bit, and
once STATUS reads BIST_ACK = 0 the fail registers read 0. The test counts the reads that
landed in that window while they had a bit to show and fails if a register was never
read there, for either kind of reset.

tests/fail_watch.sv binds a watch into the APB unit that fails the run when fail_hist or
fail_top changes while ack_sync is high. Sign-off's bench may not reach inside the design,
so the watch is added only by the project's own runs (``make sim-failvec``: the twelve runs
and the test on both dies at 0.833, 0.769 and 0.714 ns, all of them passing). A netlist has
no etb_apb module, and there the test prints that the watch is unbound.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Check
     - Content
     - Run
   * - the test on the mended RTL
     - passes at all three periods; reads in the window by rst_n 2, 2 and 2, by CTRL = 0x3
       2, 1 and 1 (STATUS, BIST_FAIL_HIST, BIST_FAIL_TOP); the fail vectors changed 8
       times, each while ack_sync was low
     - make sim-failvec
   * - the test on the RTL without the mend
     - fails on both dies: STATUS 0x00000001 loaded at apb_clk edge 1 after the leaves fell,
       and the watch fires one clk edge after BIST_ACK falls in every round
     - make sim-cases-failvec
   * - the bist run as sign-off runs it, without the watch, on the RTL without the mend
     - fails: BIST_FAIL_HIST 0 loaded at edge 1 while 0x00200000 was expected
     - make sim-cases-failvec

Not checked
===========

The testbench does not check the round-robin order between partitions (the
specification leaves it free) or scan shift (scan inputs are held at 0, and the chains
are checked by the project's scan check). The page number's wrap is checked only by
``make sim-page-wrap``, and LANES = 4 only for the partition alone by ``make
sim-lanes4``, since the top has no LANES parameter and its testbench may not set one.
BIST is not run with coupling faults between two cells of one word or with more than one
fault in a macro, which Colborne-ETB specification (section Memory test) does not claim.
The macro checks sample enables once a cycle, at the falling clock edge, so a glitch
within a cycle is not seen.

In release 1.1's bench the reset_core run's four mid-page resets found their page open
only 2 of 4 times at 0.833 ns and 3 of 4 at 0.769 ns, because a reset fell on any beat
taken and short pages had ended by the time it acted. Release 1.2's bench lands all four
inside a page at both periods and fails otherwise. Its mid-page resets now come 80 to 470
cycles apart in the bench's own 64-beat pages, earlier than the released ones, before the
builder holds a page. The set-over-clear test in reset_core relies on a two-edge crossing
of STATUS.CORE_RESET, and reset_both's clear during a held reset catches the fault either
way. The EVENTS logic had no mutant in the sign-off draws of the ECO; four faults of it
were planted by hand while the test patch was written and each failed a run, but they are
not kept as cases beyond sim-cases-eco.

No testbench run exercises a spare cell, because every input of an unused spare is tied
low. A spare's function is first simulated in the change that uses it.
