Release 2.0's testbench at 0.714 ns (run derivative-bench-1)
============================================================

Release 2.0 has release 1.4's function, so its testbench is release 1.4's with one patch of
its own. make derivative-sources copies the RTL and the testbench to build/etb_1400 and
applies release 1.2's and release 1.4's patches, then derivative/etb_tb.patch to the
testbench. The patched RTL copies are the ones that release 2.0 synthesizes, and the design
descriptions (designs/etb_1400.json, designs/etb_hist_1400.json) name them and the patched
bench. make sim-1400 runs the bench's twelve runs on these copies at clk 0.714 ns in the
simulator, four at a time with two threads each. All 12 pass.

Before the patch, release 1.4's bench on the same RTL passed 11 of 12. reset_core stopped
on its own watchdog after every check it reached had passed.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Run
     - Release 1.4's bench
     - Release 2.0's bench
     - Note
   * - workload
     - pass
     - pass
     - 12 pages, 12 tables
   * - idle
     - pass
     - pass
     - 4 pages, 4 tables
   * - one_partition
     - pass
     - pass
     - 3 pages, 3 tables
   * - bist
     - pass
     - pass
     - 104 faulty macros flagged over 8 passes
   * - pages
     - pass
     - pass
     - 30 pages, 30 tables
   * - buffers
     - pass
     - pass
     - 7 pages, 7 tables
   * - long_pages
     - pass
     - pass
     - 8 pages, 8 tables
   * - reset_core
     - fail, watchdog at clk 80,001
     - pass
     - 65 pages, 22 tables, 41 dropped by resets
   * - reset_apb
     - pass
     - pass
     - 24 pages, 24 tables
   * - reset_both
     - pass
     - pass
     - 61 pages, 37 tables, 23 dropped by resets
   * - reset_sweep
     - pass
     - pass
     - 42 pages, 42 tables
   * - random_start
     - pass
     - pass
     - first pgN_ready edge 87, window 87 to 119

Apart from the file paths in its warnings, each log of the eleven runs that passed before is
the same line for line with either bench.

The reset_core watchdog
-----------------------

The bench stops each run after a fixed number of clk cycles, 80,000 for reset_core, which
last 57.12 us at 0.714 ns against 61.52 us at 0.769 ns. Much of reset_core waits on apb_clk
(16 minimum core resets between STATUS polls, 32 software write pairs 23 apb_clk cycles
apart, the EVENTS clears), and those steps take more clk cycles as the clk period shrinks.
Its traffic is drawn at random and falls differently at each period, so the first minimum
core reset came at 36.7 us at 0.714 ns and at 28.6 us at 0.769 ns. The watchdog fired during
the run's last step, the software reset on a table on the link.

.. code-block:: text

   minimum software resets at 0.714 ns: leaves low 28 to 29 clk edges, at least 27 required
   minimum software resets at 0.714 ns: STATUS polls missed 16 of 32, loaded at apb_clk edge 3: 0 of 8, 4: 0 of 8, 5: 8 of 8, 6: 8 of 8; EVENTS recorded 32 of 32
   BENCH ERROR at 57121.000 ns (clk 80001): watchdog after 57120 ns
   BENCH FAIL

derivative/etb_tb.patch raises reset_core's limit to 120,000 clk cycles, with a comment
that its steps wait on apb_clk. No other limit changes. With the patch the run ends at clk
80,528 (57.497 us) and passes:

.. code-block:: text

   software reset at beat 134 of a table on the link, tbl_valid fell at edge 5
   pages 65, tables 22, tables dropped by resets 41, errors 0
   BENCH PASS

Watchdog margins
----------------

The last clk edge of each run was read from a copy of release 2.0's bench in the build
folder that prints it at the end of the run and gives reset_core a limit out of reach. The
copy ran the twelve runs at 0.714, 0.769 and 0.833 ns. Margins are at 0.714 ns, against the
limits of release 2.0's bench.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Last edge, 0.833 ns
     - Last edge, 0.769 ns
     - Last edge, 0.714 ns
     - Limit
     - Margin at 0.714 ns
   * - workload
     - 62,170
     - 62,177
     - 62,189
     - 100,000
     - 37.8%
   * - idle
     - 13,491
     - 13,502
     - 13,529
     - 25,000
     - 45.9%
   * - one_partition
     - 22,997
     - 23,003
     - 23,011
     - 40,000
     - 42.5%
   * - bist
     - 98,209
     - 100,394
     - 102,394
     - 150,000
     - 31.7%
   * - pages
     - 24,123
     - 24,130
     - 24,138
     - 40,000
     - 39.7%
   * - buffers
     - 27,400
     - 27,409
     - 27,433
     - 45,000
     - 39.0%
   * - long_pages
     - 76,028
     - 76,035
     - 76,043
     - 100,000
     - 24.0%
   * - reset_core
     - 64,903
     - 65,494
     - 80,528
     - 120,000 (80,000 before)
     - 32.9% (0.7% over before)
   * - reset_apb
     - 38,063
     - 35,832
     - 41,140
     - 60,000
     - 31.4%
   * - reset_both
     - 52,938
     - 46,084
     - 52,013
     - 80,000
     - 35.0%
   * - reset_sweep
     - 423,512
     - 442,083
     - 460,459
     - 500,000
     - 7.9%
   * - random_start
     - 64,698
     - 68,174
     - 68,755
     - 100,000
     - 31.2%

reset_sweep has the least margin, 39,541 cycles. It is also paced partly by apb_clk. Its
length at the three periods fits 184.7 us plus 201,826 clk cycles to within 0.1 us, so it
would reach its limit near a clk period of 0.62 ns. Release 2.0's bench runs at 0.714 ns
alone, and the run's draws are fixed by its seed, so its limit was left as it is. bist and
random_start lengthen a little as the period shrinks. reset_apb and reset_both move both
ways with their random traffic.

Bad designs
-----------

make sim-cases-1400 patches each of release 1.4's five bad designs onto a copy of release
2.0's RTL and runs release 2.0's bench on it at 0.714 ns. Each is caught.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case (tests/cases)
     - Run
     - The bench's error at 0.714 ns
   * - bench_core_rst_missing (release 1.2's RTL)
     - bist
     - apb read of 004: expected 00000002, seen 00000000 (clk 70,894)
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
     - lane 0 macro of partition 0: wen x before clk 110

Bench figures at 0.714 ns
-------------------------

The figures come from make sim-1400 (workload unless named) and make sim-1400-reset-length.
The 0.769 ns column is the specification's (section Bench figures at each grade), measured
with release 1.1's bench.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 0.714 ns
     - 0.769 ns
   * - FIGURE table_interval_cycles (limit 8,192)
     - 7,383 (5.27 us)
     - 7,383 (5.68 us)
   * - FIGURE build_cycles
     - 7,379
     - 7,379
   * - FIGURE table_out_cycles
     - 287
     - 285
   * - FIGURE page_gap_cycles
     - 263
     - 263
   * - sustained ingest, 31.75 bytes a cycle
     - 44.5 GB/s
     - 41.3 GB/s
   * - power window of the workload run, 23,999 cycles
     - 358.071 to 17,493.357 ns
     - 379.501 to 18,834.732 ns
   * - power window of the idle run, 10,100 cycles
     - 2,351.916 to 9,563.316 ns
     - not listed
   * - power window of the one_partition run, 13,370 cycles
     - 358.071 to 9,904.251 ns
     - not listed
   * - BIST_ACK seen after the request is written, from idle (reset_sweep)
     - 2,390 ns
     - 2,570 ns
   * - first pgN_ready edge, rst_n released after apb_pready rises
     - edge 175
     - edge 167 (run metal-bench-1)

The build splits into 1,830 cycles of sort, 5,004 of package-merge, 286 of tANS and 259 of
canonical codes, the same split as make sim-metal gives at 0.833 and 0.769 ns.
table_out_cycles is a mean over 12 tables with tbl_ready drawn at random, and the draws fall
differently at each period, so it is the one cycle figure that moves: 287 here, 286 and 284
from make sim-metal at 0.833 and 0.769 ns, and 285 in the specification.

Reset lengths
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 0.714 ns
     - Required
   * - rst_n at 16 edges (11.424 ns), 200 phases
     - 200 of 200 seen by STATUS.CORE_RESET, worst margin 0.715 ns
     - over 10.150 ns, so 15 edges at least
   * - leaves low, shortest CTRL.CORE_RST write pair
     - 28 to 29 edges
     - at least 27
   * - STATUS polls that missed a write pair
     - 16 of 32 (all at edges 5 and 6)
     - seen at edge 4, missed at edge 6
   * - EVENTS.CORE_RESET_SEEN set by a write pair
     - 32 of 32
     - every one
   * - leaves low, CTRL write at the APB reset's third edge
     - 14 edges (twice)
     - at least 13
   * - APB reset while CORE_RST is 1
     - core released, pgN_ready at edge 70 after CTRL clears
     - core released with CTRL

make sim-1400-reset-length runs the released rst_n length bench (the one that make
sim-reset-length runs at 0.833 and 0.769 ns) on release 2.0's RTL copies at 0.714 ns. make
sim-1400-reset-length-case runs it at 13 edges (9.282 ns), and 14 of the 200 pulses go
unseen, so the check fails as it must.

.. code-block:: text

   FIGURE reset_length 0.714 ns: 16 edges, 200 of 200 pulses captured, spacing 175 cycles, largest phase gap 0.050 ns
   FIGURE reset_length 0.714 ns: shortest captured pulse 11.424 ns, worst capture margin 0.715 ns, latest first apb_clk edge 9.959 ns after the leaf falls
   CTRL write at the APB reset's third edge at 22723.300 ns, 607 ps after a clk edge: leaves low 14 clk edges (13 to 15 allowed, at least 13)

The write-pair figures come from reset_core.

Netlists
--------

make sim-1400-gates runs the same twelve runs with release 2.0's bench on the final
netlists of both levels (build/etb_hist_1400 and build/etb_1400, stage 7_eco unless
BENCH_1400_HIST_STAGE and BENCH_1400_TOP_STAGE name others) in four states without timing.
random_start starts every flop from a random draw, as make check-powerup-gates does, because
with rst_n released before the APB reset ends an unknown CORE_RST keeps the leaves unknown.
Before the patch the target was tried on release 1.4's netlists (release 1.3's partition and
release 1.4's top) at 0.714 ns with release 1.4's bench: 11 of 12 passed, and reset_core
stopped at the same watchdog. Without the start draw random_start failed there with
pg_ready unknown.

Not run
-------

* The twelve runs on release 2.0's netlists, which did not exist yet, and the trial on
  release 1.4's netlists with release 2.0's bench.
* The sign-off command's bench check of either release 2.0 configuration. It reads the same
  twelve runs from the design descriptions.
* Power on the netlists (the windows above are the RTL runs' only).
