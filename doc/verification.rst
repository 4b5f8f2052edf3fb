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

Testbench runs
==============

The sign-off command runs each of these once on the RTL and, in its gate-level check,
on both netlists from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - One short page per partition so four tables queue at the builder, then all four
       partitions streaming random bytes with the row bus at 50% and tbl_ready mostly
       high. Prints table_interval_cycles, page_gap_cycles and the power window.
   * - idle
     - Clocks running, no traffic. Nothing may move.
   * - one_partition
     - Partition 0 streaming with its tables building, the rest idle.
   * - bist
     - BIST of all 40 macros through APB from idle, during a page and during a table
       build, and pages straight after BIST. The acknowledge may not come sooner than
       the partitions' and the top's March C- and clear take.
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

Mutants
=======

The sign-off command's mutant check passes on both levels. These survivors remain
and cannot be observed at the block's ports, so no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why it is invisible
   * - ``etb_hist_bist``, ``next_down`` stuck at 1 in the address
     - The ascending elements start at word 4 and skip 20 operations. The simulation
       macros have no faults, so no read fails, and the clear rewrites every word. The
       acknowledge comes about 17 ns earlier, inside the spread that the APB polling
       and the crossings give.
   * - ``etb_stage``, ``accept`` stuck at 1 in the page flags' load
     - Only a core reset that reaches the stage at the edge that brings a partition's last
       count onto the link shows it, and only at the stage's own page_flags until the next
       accepted last beat reloads them. The builder never reads the flags in that time,
       which ``make proof-stage-mutant`` proves (section Proofs).
   * - ``etb_pmerge``, ``leaf_issue_left[5]`` stuck at 1
     - Each package-merge pass makes up to two extra reads of the staging macro after its
       last leaf. The words are never taken and are dropped at the next pass, and no
       other unit uses the macro at that time. Only the macro's pins show it.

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
hierarchy at every corner and mode, the SLVT share, idle and one-partition power
against full load, the summed IR drop of both levels, and the partition's utilization
and channels. ``make own-check-cases`` shows each of them failing on a bad input from
tests/cases. The drop check takes every macro at the draw that the requirements state,
where the sign-off command's own drop check adds that draw to the macros' Liberty power;
both pass (runs etb-signoff-7 and own-checks-2). Flat timing counts the port budgets from
the register that the top's run on the partition's views takes, as sign-off does, and
``make check-view-timing`` compares that run with flat timing at every partition port.
The constraints set no slew limit on clock paths, so no measurement of the tree's slew at
every pin is needed beyond the sign-off command's clock-pin slew check.

Not checked
===========

The testbench does not check the round-robin order between partitions (the
specification leaves it free), the wrap of the 16-bit page number, BIST_BUSY while
BIST_ACK is high, or scan shift (scan inputs are held at 0; the chains are checked by
the project's scan check). LANES = 4 is not simulated, because the testbench may not
override a parameter.
