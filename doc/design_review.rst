==========================
Colborne-ETB design review
==========================

The architecture plan was reviewed against the requirements before any design work. Each
finding below was shown with a concrete failing case and fixed in the plan or, where no fix
was taken, given its reason. Rows S1 to S4 come from a second review of the rules that this
specification adds for resets, BIST sequencing and the normalization, and row T1 from a
testbench run. The last two columns name the testbench run (+test=NAME) or the
implementation run that covers the row, and its status. All twelve testbench runs (workload,
idle, one_partition, bist, pages, buffers, long_pages, reset_core, reset_apb, reset_both,
reset_sweep and random_start) pass on the RTL at commit d65bff0, and on both netlists in the
gate-level check of runs etb_hist-signoff-4 and etb-signoff-5. The layout rows name the run
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - Lane 0 sees 0x41 and then 0x42, two bins of word 16. The second byte reads word 16 at
       the edge that writes it, and a forward on an equal bin misses it, so its count rests
       on undefined read data. Two one-beat pages of 0x00 in a row come out as 16 for
       symbol 0 on the second page instead of 8, because the forward register still holds
       the first page's word.
     - serious
     - Forward the whole last-written word on an equal word address, with a valid bit that
       a cycle without a byte, a clear and a drain all clear.
     - +test=pages (0x41 then 0x42 in every lane, the same byte two cycles apart, valid
       gaps, small alphabets that share words, two one-beat pages of 0x00 back to back)
     - passed
   * - R2
     - A 4:1 field select ahead of the 16-bit incrementer puts the forwarded increment at
       about 830 ps at SS in LVT, over the 808 ps left in the cycle.
     - minor
     - Increment all four fields in parallel and let the write mask pick one (about
       680 ps).
     - routed timing of etb_hist at SS with scan, clock gates, OCV and uncertainty (run
       etb_hist-signoff-4): setup slack +26.6 ps, worst path from lane 1's read data to the
       reduction tree, so the forwarded increment is not the worst path
     - passed
   * - R3
     - Nothing clears the lane macros after power-up or BIST, so a one-beat page reports old
       contents. Registers behind closed clock gates never see their synchronous reset, so
       pg_ready and cnt_valid stay unknown or stale and the top can build a table from a
       page that never arrived.
     - serious
     - Clock gates open while their reset is low, and a 64-cycle clear of every lane after
       each reset and each BIST run with pg_ready low.
     - +test=random_start from a random start state, +test=reset_core, and +test=bist with
       pages straight after BIST, on the RTL, and every run on both netlists from three
       random starts and from all ones (gate-level check of runs etb_hist-signoff-4 and
       etb-signoff-5)
     - passed
   * - R4
     - An idle partition shows pg_ready high with its gate closed. A one-beat page is taken
       at the first edge, but the gated data and last registers clock one edge later, so the
       page is lost and the next page merges with it.
     - serious
     - pg_ready is a register that is high only while the partition gate is open.
     - +test=pages (a one-beat page after an idle spell and as the first page after reset,
       on each partition)
     - passed
   * - R5
     - A 26-symbol page is built in the buffer that held a 256-symbol table. The sort drops
       the zero counts, so the symbol-order pass reads the old entries of the 230 absent
       symbols and the normalized counts sum to about 4,096. A constant page gets length 0
       with 2,048 states.
     - serious
     - A 256-bit presence vector from the load, all-zero entries for absent symbols, and
       length 1 with all 2,048 states for a one-symbol page.
     - +test=buffers (26, 1 and 2 symbols after a 256-symbol table in the same buffer, a
       constant page, tbl_ready low in half the cycles, every table against the model and
       for a 2,048 sum)
     - passed
   * - R6
     - rst_n falls between two edges while partition 0 streams. pg0_ready sits one stage
       behind the reset tree and stays high for two more edges, so beats are taken while the
       logic behind the port is in reset and are lost.
     - serious
     - Every valid and ready of a port or link closes before the logic behind it enters
       reset (now by S4's rule).
     - +test=reset_core, +test=reset_apb and +test=reset_both (each domain alone and both in
       mid-traffic, a check that no handshake completes while its logic is in reset, an access
       in the first cycle after release)
     - passed
   * - R7
     - Macro read, add, compare and next address make a package-merge loop of about
       1,100 ps at SS. At two cycles an item a table takes about 12,100 cycles against
       8,192.
     - serious
     - Two-entry head registers on both input streams and package sums formed on arrival.
       The loop is a register, a compare and a pop (about 550 ps).
     - +test=workload, FIGURE table_interval_cycles 7,383 at commit d65bff0 against 8,192,
       and routed timing of etb at SS (run etb-signoff-5: setup slack +7.1 ps, worst path
       from the merge list's read data to a package-merge head register)
     - passed
   * - R8
     - Four 8.36 by 28 um lane macros stacked on one partition edge need 112 um (118 um with
       halos) in a partition 107 um tall.
     - serious
     - Lane slices of macro and lane logic in two rows of four, and the outline recomputed
       from the first synthesis.
     - floorplan and placement of etb_hist, held by make check-etb_hist (utilization,
       keep-outs, pin sides, macro orientation, layers, chains) and the placement check of
       run etb_hist-signoff-4 (86.4 um partition, 53.7% utilized)
     - passed
   * - R9
     - With LANES = 4 a constant 256 KB page puts 65,536 hits in a 16-bit bin. A page over
       32,768 beats is not flagged, and the count link has no bits to carry a flag.
     - minor
     - cnt_flags on the count link, a beat counter that flags long pages, and a limit of
       32,767 beats with four lanes.
     - +test=long_pages (a page of 32,769 beats, a constant page of 65,536 beats, flags
       checked in the header). The 32,767-beat limit of LANES = 4 is not run, because the
       testbench does not override LANES.
     - passed
   * - R10
     - The 262-cycle drain makes a 256 KB page cost 33,030 cycles, so four partitions
       sustain 31.75 bytes a cycle, and the table interval alone does not show it.
     - minor
     - None within the specified macros. Ingest uses each lane macro's one read port every
       cycle, and a 4,864-flop count buffer a partition would still reach only 31.93. The
       gap is measured and reported.
     - +test=workload, FIGURE page_gap_cycles 263 at commit d65bff0, which gives 31.75
       bytes a cycle
     - passed
   * - R11
     - The enabled macros alone draw about 1 W/mm2, and an M8 and M9 mesh fed by point
       sources reads about 1.6%, which leaves little of a 1.8% top share.
     - minor
     - Split 2.0% top and 0.4% partition, model each bump as its pad on M9, and make the M8
       and M9 straps about 2 um wide at 5.4 um per rail or less.
     - sign-off's ir check at both levels (runs etb_hist-signoff-4 and etb-signoff-5:
       0.32% in the partition, 4.41% and 4.62% at the top, where the check adds the stated
       macro draw to the macros' own Liberty power) and make check-ir-stated with the
       stated draw at 1.25 times full load (top 1.79% and 2.12%, summed 2.05% and 2.42% per
       rail, on the etb-signoff-5 layouts)
     - partition passed, top passed with the stated draw, sign-off's check open
   * - S1
     - rst_n is asserted while the scan engine streams rows. A reset of the row-bus valid
       registers drops the rows in its two stages and every row that arrives during the
       reset, although the row bus carries traffic that has nothing to do with this block.
     - serious
     - No register of the row bus is reset. row_out_valid always equals row_in_valid two
       edges earlier.
     - +test=reset_core and +test=reset_both (rows at 50% checked through every reset)
     - passed
   * - S2
     - BIST_REQ is written while partition 1 is mid-page, the builder works on partition
       0's page and table buffer 1 is on the link. Engines that start at once overwrite the
       counts of accepted beats, the staged and sorted list, and the table being sent.
     - serious
     - Each engine waits until its macros hold no live data. A partition finishes and
       drains its page first, and the top's engine waits for the staging units, the builder
       and the table link to empty.
     - +test=bist (requests from idle, during a page and during a build, with tbl_ready low
       in 30% of the cycles). A request while tbl_ready is held low is not run.
     - passed
   * - S3
     - The usual normalization gives every symbol but the last max(1, floor(c 2048 / T))
       and the last the remainder. A 256 KB page of 200 symbols of count 1 and 56 of 4,677
       or 4,678 leaves the last -132.
     - serious
     - q[i] = 1 + floor(C[i] (2048 - n) / T) - floor(C[i-1] (2048 - n) / T) over the
       cumulative sorted counts, which sums to exactly 2,048 with every q at least 1.
     - +test=long_pages (this page, its table against the model)
     - passed
   * - S4
     - rst_n falls just before a clk edge. A handshake output forced low by an asynchronous
       assertion falls inside the receiver's capture window, and the source and the
       partition can disagree about whether the beat transferred.
     - serious
     - Reset assertion is synchronized too. A handshake register clears at the first edge
       at which its unit sees reset, and the rest of the unit one edge later, so the outputs
       change only after an edge of their own clock.
     - +test=reset_core, +test=reset_both and +test=reset_sweep (resets at 41 points of the
       BIST handshake's crossings, transfers at edges 1 to 5 complete and none later)
     - passed
   * - T1
     - A CTRL register that powers up set starts a test as soon as the core leaves reset,
       before the APB reset clears it. Found by a random-start run from all ones.
     - minor
     - The sequencer takes a request only after it has seen it low out of reset, so a
       request held through a core reset must be withdrawn and set again.
     - +test=random_start, which fails from an all-ones start on the sequencer before
       commit d65bff0
     - passed

The review also recomputed these and found them sound: 19-bit counts and 16-bit bins at
eight lanes, the 4,860-item package-merge at 255 words a list and 77 words of type bits, one
access per single-port macro per cycle in each pass, no deadlock with the builder's queue
full, the partition area at 52%, the 6 um channels, the band's fit for the top's macros, the
row-bus segments against their budget, and leakage well under the idle budget.

The testbench does not check the round-robin order, the wrap of the 16-bit page number,
BIST_BUSY while BIST_ACK is high, LANES = 4 or scan shift.


Review of the 1.3 GHz speed grade
=================================

The 1.3 GHz speed grade (Colborne-ETB specification, section Speed grades) was reviewed in
the same way, against the locked limits of both grades, the release 1.0 runs and the sign-off
command's rules, for what breaks when one layout is signed off at two clocks. Rows G1 to G4
name the check of the 1.3 GHz sign-off configurations (etb_1300, etb_hist_1300) that shows
each one, and the run in which it passed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - G1
     - The design descriptions state clk at 0.833 ns, and the sign-off command runs the
       testbench at the period that the description states. In the 1.3 GHz configurations
       the workload would run at 0.833 ns, so the power check fails its period item against
       the 0.769 ns constraints, the drop check cannot run, and the top takes the
       partition's 1.2 GHz power.
     - serious
     - Each grade has its own design descriptions, and those of the 1.3 GHz grade state clk
       at 0.769 ns. The testbench takes the period from its plusarg.
     - bench and power checks of etb_1300 and etb_hist_1300: every run reports a clk
       period of 0.769 ns, all twelve pass, and the power check's period item passes at
       0.769 ns. The top's drop takes the partition's 1.3 GHz power of 50.48 mW (runs
       etb_hist_1300-signoff-1 and etb_1300-signoff-1)
     - passed
   * - G2
     - A layout built at 0.769 ns keeps about 64 ps inside each level at 1.2 GHz, but only
       32 to 38 ps on paths through the partition's ports, whose budgets scale. These paths
       are already close: u_hist0 pg_valid to its beat register has +25.2 ps at SS and
       u_hist3 bist_done to the top's BIST unit +53.2 ps at 0.833 ns (run views-1), about
       -6.8 ps and -10.8 ps at 0.769 ns. The partition's budgets of 500 ps and 400 ps were
       derived at 0.833 ns.
     - serious
     - The partition's budgets are derived again at 0.769 ns in the same way, 468 ps for
       page ingest and 369 ps for the count link, the BIST lines and rst_n, and the boundary
       paths are named among the paths that limit the grade.
     - slack check of etb_1300 through the partition's timing views (+12.9 ps, run
       etb_1300-signoff-1), and the project's flat timing check at 0.769 ns at every
       partition port (page ingest +11.2 ps, bist_done +13.0 ps, run own-checks-4)
     - passed
   * - G3
     - The port-skew limit at 0.769 ns is 38.45 ps. The released 32.9 ps (run
       etb-signoff-7) leaves 5.5 ps, and the row-bus stage flops carry both the port skew
       and the 57.9 ps clock-pin slew, so one more buffer level on their leaves fails the
       clocks check of etb_1300 while etb passes.
     - serious
     - The limit is stated at 5% of the period, port registers take no useful skew, and
       the row-bus leaves are built for slew with the skew in view.
     - port_skew and slew items of the clocks check of etb_1300 and etb on the one layout:
       28.2 ps of port skew against 38.45 ps and 41.65 ps, 28.8 ps of slew against 60 ps
       (runs etb_1300-signoff-1 and etb-signoff-9)
     - passed
   * - G4
     - The minimum core reset, counted in clk edges, must still exceed one APB period so
       that STATUS.CORE_RESET sees it. 16 edges are 12.3 ns at 0.769 ns, but the remark
       that 13 edges would do no longer holds (10.0 ns).
     - minor
     - The lengths are checked again in edges at 0.769 ns. 14 edges are the fewest that
       exceed 10 ns at 1.3 GHz (13 at 1.2 GHz), and the minimum stays 16 edges at both
       grades. apb_rst_n does not depend on the grade.
     - +test=reset_core, +test=reset_apb, +test=reset_both, +test=reset_sweep and
       +test=random_start at 0.769 ns in the bench check of etb_1300 and etb_hist_1300, with
       every core reset at 16 edges
     - passed, with the gaps below

Two gaps remained in G4. The testbench judges STATUS.CORE_RESET only in core resets longer
than six APB periods. make sim-reset-length now pulses rst_n for exactly 16 edges at 200
phases against apb_clk at both periods, and every pulse reaches the CORE_RESET
synchronizer; that software polling STATUS catches such a pulse is still not shown. In +test=reset_core at 0.769 ns one of the four resets
that should fall while a partition takes beats fell after 8,000 cycles in which partition 1
took none (the testbench's note), so that case is not covered at 1.3 GHz. At 0.833 ns all
four fall inside a page.


Review of the core-reset event ECO
==================================

The core-reset event ECO (Colborne-ETB specification, section Core-reset event) was reviewed
against the requirements, the released RTL, testbench and constraints, and the sign-off
command's rules for a frozen layout. Rows E1 to E5 name the check of the ECO's sign-off
configurations (etb_eco, etb_eco_1300) or the project's check that shows each one.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - E1
     - Copying only the new flop's cone leaves a read of 0x014 returning 0 with
       apb_pslverr high, because apb_prdata[0] and apb_pslverr take their next state from
       the old decode (read data 0 and an address error at word 5). The EVENTS test and
       equivalence with the resynthesized RTL then fail on both registers. Copying all
       three cones instead leaves dead gates, and sweeping them removes start cells.
     - serious
     - Patch logic in front of the two D inputs, an OR of the new read term into
       apb_prdata[0] and an AND of apb_pslverr with the inverted match of 0x014. Every old
       gate stays in use, and the three registers are named in the frozen exceptions.
     - equiv and rtl of etb_eco and etb_eco_1300, and the EVENTS tests of +test=bist on
       the ECO's netlist in their gatesim check (runs etb_eco-signoff-1 and
       etb_eco_1300-signoff-1)
     - passed
   * - E2
     - Stitching the new flop into a chain changes its successor's scan input, and the
       frozen logic item compares next-state functions with scan_en free, so it fails on
       a register outside the APB unit. An exception that matches no change fails too.
     - serious
     - The flop is stitched between u_apb.bist_req and u_apb.rst_logic_n, neither a
       synchronizer's first stage. rst_logic_n is named in the exceptions with its reason,
       and chain 39 grows from 43 to 44 flops.
     - frozen logic of etb_eco and etb_eco_1300, and make check-scan on the ECO's layout
       (run own-checks-eco-1)
     - passed
   * - E3
     - An incremental route moves neighbouring wires and clock trunks, and the APB unit
       sits on the south edge beside the clk trunk. The 1.3 GHz margins (flat setup
       +5.7 ps, hold +10.2 ps at FF, port skew 28.2 ps of 38.45 ps) can go negative, and the
       frozen placement and tree leave only resizing to repair them. A first trial of the
       ECO without holding the other wires moved 13 nets, a clk leaf among them.
     - serious
     - Only the new and touched nets are routed, with every other wire within reach held
       as special wiring, and a goal holds nets_rerouted to the 36 touched nets. Flat
       timing is compared endpoint by endpoint with the release at both grades before the
       whole sign-off runs.
     - frozen figures of etb_eco and etb_eco_1300 (cells_moved 0, cells_added 15,
       nets_rerouted 36), make check-flat-compare (run eco-flat-1), and the slack and
       clocks checks of etb_eco_1300
     - passed
   * - E4
     - The testbench's power-up releases rst_n after apb_pready rises, so the synchronized
       core reset is still asserted for two or three apb_clk edges and CORE_RESET_SEEN
       reads 1 at the first read. A test written from a reset value of 0 fails, and
       firmware that trusts it misreads the bit at boot.
     - minor
     - The interface states that the bit reads 1 after a power-up in which the core reset
       ends after the APB reset, and software clears it at boot.
     - +test=bist reads 1 after power-up, writes 0 and then 1 and reads 0
     - passed
   * - E5
     - The released testbench already has the twelve runs that the bench allows, so the
       EVENTS tests cannot be new runs, and a separate bench does not count towards
       coverage or mutants.
     - minor
     - The test patch adds the EVENTS tests to the bist, reset_core, reset_apb, reset_both
       and reset_sweep runs.
     - bench, coverage and mutants checks of etb_eco
     - passed


Review of spare cells
=====================

The spare cells of release 1.3 (Colborne-ETB specification, section Spare cells) were
reviewed against the requirements and the released design, by following a spare through
each check of the sign-off command and a later metal-only change through its steps. Rows S1
to S4 of this section name the check or run that shows each one.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - S1
     - Twelve groups cannot meet the 20 um rule in the 68.256 by 86.40 um partition. On the
       best 3 by 4 grid (pitches 22.75 and 21.60 um) the ingest register at (22.8, 85.5) um
       is 21.2 and 21.3 um from its two nearest centres and the grid's worst point 22.2 um,
       and a 4 by 3 grid is worse (22.9 um), all before any cell moves to a free site.
       Twelve groups of 17 cells also come to 204 cells, over the 200 first planned as the
       cells_added goal.
     - serious
     - About 20 groups a partition (a 4 by 5 grid leaves at most 17.2 um). The groups are
       placed by the spare stage's planner at a reach of 18 um, the stage measures the rule
       on the placed registers, and the group counts and the cells_added goals are the
       stage's own.
     - make check-spare-spacing on each level's spare layout (run own-checks-spare-1,
       farthest register 18.68 um in the partition; at the top 85 band registers up to
       36.23 um and the 37 north-strip registers up to 133.54 um), and the frozen
       cells_added figure against its goal in each spare configuration (run
       spare-signoff-1)
     - closed in the partition, open at the top
   * - S2
     - A metal-only change uses spare_etb_05_sdfh0 as a new apb_clk flop, and the cell keeps
       its name, because a rename shows in the frozen comparison as one cell removed and one
       added. A script that takes spare_* as the spares then leaves the flop out of the scan
       check, lists its group as whole, and leaves it under any constraint written for
       unclocked spares.
     - serious
     - The name records only where a cell came from. Scripts find an unused spare by its
       connections (every input on a spare tie net, no load on any output), and no
       constraint selects spares by name.
     - make check-scan, make check-spare-spacing and the group listing of
       scripts/spare_groups.py on the metal-only trial's copy of the top, in which one
       spare flop is used (run metal-trial-1)
     - passed
   * - S3
     - One TIELOx1 a group drives 37 inputs (4 on each flop, 3 on the clock gate and 26 on
       the gates), a net unlike any in the released design. The electrical check holds it to
       whatever fanout, capacitance and slew limits Liberty and the constraints set, and
       the one-group trial had left that check out.
     - minor
     - The trial runs the constrained and electrical checks too. Liberty gives TIELOx1 no
       fanout or capacitance limit and a tie net has no transition, so the check applies
       none. Each group has two tie cells of at most 19 inputs, counted in the
       cells_added goals.
     - the electrical and constrained items of the one-group trial (run spare-trial-1), and
       the electrical check of etb_hist_spare, etb_hist_spare_1300, etb_spare and
       etb_spare_1300 (run spare-signoff-1)
     - passed
   * - S4
     - The top's hold baseline was taken from release 1.1 (+10.2 ps at FF), while the top
       starts from release 1.2, whose flat hold at FF is +11.6 ps, so a loss of up to
       1.4 ps would not show.
     - minor
     - The top is compared with release 1.2 and the partition with release 1.1, the
       release from which each level starts.
     - make check-flat-compare-spare on the top against release 1.2, endpoint by endpoint at
       every corner and mode at both grades, and make check-hist-compare-spare on the
       partition against release 1.1 (run spare-flat-1)
     - passed

The review also found these sound: 16 cells a group with its tie cells, the SLVT share
falling to about 10.2%, the spares' area within the fill of a partition at 52%, no floating
input, the clock gate's output held low, no spare a sink of the clock tree, the drop and the
power ratios moved only by the spares' leakage, and ten sign-off configurations in all.


Review of the software core reset
=================================

The software core reset of release 1.4 (Colborne-ETB specification, section Software core
reset) was reviewed against the requirements, the released RTL, interface, specification
and constraints, and the sign-off command's rules for a frozen layout and for its DRC check.
Rows R1 to R7 of this section name the test or run that covers each one, and the run
that made it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - The plan had the core leave reset at the later of rst_n's release and the end of the
       APB reset. CORE_RST sits in a spare flop with no reset pin, so it powers up 0 or 1.
       At 0 the core leaves reset at rst_n's release, 16 clk edges into the testbench's
       power-up while the APB reset still runs for about 40 ns. At 1 it leaves a few clk
       edges after CTRL clears at the APB reset's fourth apb_clk edge, which can come while
       apb_rst_n is still low. A test written from the plan passes or fails by the flop's
       start value.
     - serious
     - The interface states the real window, which opens at rst_n's release and closes at
       the latest five clk edges after the APB reset's fourth edge. The boot sequence of
       the integration notes releases rst_n after apb_pready rises, which gives a known
       release edge.
     - power-up checks of the testbench in both reset orders, and gate-level runs from
       random and all-ones start states that check the first pgN_ready edge against the
       window
     - passed: 24 bench runs and 12 gate-level runs in the window (metal-bench-1)
   * - R2
     - The sign-off DRC check draws a fifth of the die's 10 um windows, weighted by wire
       count. The metal-only trial could not tell whether its 90 of 450 windows held the
       change, so a release that changes metal alone can pass with none of its new wires
       checked.
     - serious
     - The run record lists the windows that hold the change's wires and the draw that
       covered each. Windows that the draw left out are covered by further DRC runs with
       other seeds, each with its own output and recorded.
     - the DRC check's window listing against the bounding boxes of the touched nets, and
       the further seeded DRC runs, in the run record
     - passed: 21 windows, each drawn by a recorded run (metal-signoff-1)
   * - R3
     - A write of 1 followed by a write of 0 holds the core in reset for 23 to 25 clk edges
       at 1.2 GHz and 25 to 27 at 1.3 GHz, while a poll of STATUS is certain to see a core
       reset only beyond 25 and 27 edges. The plan said that polling sees it.
     - minor
     - Software reads EVENTS.CORE_RESET_SEEN, not STATUS, to learn that the reset took
       place.
     - back-to-back writes of 1 and 0 at swept phases, polling STATUS and reading EVENTS,
       in the testbench's reset runs
     - passed: leaves low 24 and 26 edges, polls missed 16 of 32, EVENTS caught 32 of 32 (metal-bench-1)
   * - R4
     - A CTRL write that completes at the third apb_clk edge after apb_rst_n falls still
       takes effect, and CTRL clears at the fourth, so CORE_RST is 1 for 10 ns. That is 11
       clk edges at 1.2 GHz and 12 at 1.3 GHz at the fewest, under the 16-edge minimum.
     - minor
     - The plan and the interface state this shortest case. The reset tree and the clock
       gates need 2 edges, so the core is still fully reset.
     - the point of the testbench's reset sweep at which the write completes at the APB
       reset's third edge
     - passed: 12 and 13 edges (metal-bench-1)
   * - R5
     - Writing CTRL = 0x2 and then CTRL = 0x1 releases the reset and raises BIST_REQ at the
       same edge. The request reaches the BIST sequencer 2 or 3 clk edges later, before the
       core leaves reset at 5 or 6, so it is never armed and BIST_ACK never rises.
     - minor
     - Software waits for STATUS.CORE_RESET = 0 before it requests BIST, as the CTRL
       register and the interface's table of requests that meet state.
     - the 0x2-then-0x1 sequence in the testbench, which checks that no BIST starts and
       that a later request, made after CORE_RESET reads 0, completes
     - passed (metal-bench-1)
   * - R6
     - Stitching between two named flops could put the synchronizer's first flop on an
       unrelated flop's scan input, and a gated clk leaf, such as the table output unit's
       beside the nearest group, would stop the synchronizer while that unit idles.
     - minor
     - The first flop is stitched directly ahead of the second, and both take the reset
       unit's ungated leaf.
     - equivalence and the crossing check of both release 1.4 configurations, the port
       skew of their clock check, and the project's scan check on the layout
     - passed (etb_metal-signoff-1, etb_metal_1300-signoff-1, own-checks-metal-1)
   * - R7
     - Routing a clock leaf again in full, as the plan's list of touched nets implied,
       moves the wire of every existing sink on it against +5.3 ps of flat setup at
       0.769 ns and +10.2 ps of hold at FF, with resizing forbidden.
     - minor
     - A released net that gains a pin keeps its wires and gets a new branch, as in release
       1.2.
     - flat timing compared endpoint by endpoint with release 1.3 at both grades
     - passed: nine comparisons (metal-flat-1)

The review also found these sound: a write pair of 20 ns against the 16-edge minimum at both
grades, the combine point in front of the scan_mode mux, which keeps the shift bypass, the
four-state power-up with rst_n released after apb_pready, the frozen exceptions (apb_pslverr
and bist_req keep their next state), the existing maximum delay from apb_clk to clk, which
bounds the new crossing, whole spare groups within 11 to 14 um of the rst_n pin and 19.5 um
of the APB registers, and twelve sign-off configurations in all. It did not read whether the
netlist has decode and write-enable nets that the change can reuse, which sets the gate
count, where the clk leaves lie, the slack of the reset tree's paths, antennas on the new
nets, where no diode can be added, or whether the sign-off command's crossing check needs an
entry for the new synchronizer.

The implementation settled those points (runs metal-stage-1 and etb_metal-signoff-1). The
released write strobe, its complement and the CTRL word decode are reused, so eight spare
gates serve, one of them the input buffer that apb_pwdata[1] needs because the pin had no
load. The crossing check needs one entry, which names CORE_RST's output net. The kit gives no
antenna rule, so no ratio is judged. Flat timing lost 0.7 ps of 1.3 GHz setup on the tANS
path, whose cells stand beside the new wires of CORE_RST's logic and gained their coupling,
and up to 4.7 ps of shift-mode hold from apb_rst_n
into the pready register, which sits on the apb_clk leaf that gained the longest branch,
both within the comparison's limits.


Review of the 1.4 GHz derivative
================================

The 1.4 GHz derivative of release 2.0 (Colborne-ETB specification, section 1.4 GHz
derivative) was reviewed against the requirements and the released specification,
constraints and run records, with every budget recomputed at 0.714 ns. Rows D1 to D5 name
the test or run that covers each one, and the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - D1
     - The partition's page-ingest budget was the top's plus 85 ps for the north strip.
       Release 1.4's top reads +12.3 ps on pg2_valid against 383 ps at 0.769 ns (run
       etb_metal_1300-signoff-1) and its partition, release 1.3's, +26.9 ps on pg_valid
       against 468 ps (run etb_hist_spare_1300-signoff-1), so the strip's buffer and wire
       take 26.9 + 85 - 12.3 = 99.6 ps, and 58.9 + 85 - 44.3 = 99.6 ps at 0.833 ns. At
       0.714 ns a partition that meets 441 ps with no slack leaves every ingest port of the
       top at 85 - 99.6 = -14.6 ps.
     - serious
     - The partition's page ingest is 456 ps, the top's 356 ps plus 100 ps, and the strip's
       path of at most 100 ps is named among the top's limiters.
     - sign-off timing of the pgN paths at 0.714 ns in the partition and the top
       (etb_hist_1400 and etb_1400), and the flat timing check on the same endpoints (make
       own-checks-1400)
     - passed: +19.5 ps at the top on pgN_valid and +45.3 ps in the partition (run
       derivative-signoff-1)
   * - D2
     - The plan kept release 1.4's pin plan so that the chip's routing stays, then moved
       apb_pwdata[1] into the APB group. A chip that keeps its routing ends that net where
       the new die has no pin, so every CTRL write loads an undriven bit into CORE_RST,
       which can hold the core in reset.
     - serious
     - Every pin keeps release 1.4's edge, layer and position with no exception.
       apb_pwdata[1] keeps its south-west corner pin, with its input buffer beside the pin.
     - the pin comparison of the top against release 1.4's LEF and of the partition against
       release 1.3's (make check-pins-1400, scripts/pin_compare.py), and the CTRL tests of
       the patched testbench on the new netlists
     - passed: 123 and 1,530 pins equal; twelve runs on both final netlists (run
       derivative-signoff-1)
   * - D3
     - The plan's limiters took 55 ps off each level's worst slack, but a port path loses
       only about 28 ps, because its budget shrinks with the period. The top's real limiter
       is the merge list's read data to the package-merge head register (+12.9 ps at
       0.769 ns in run etb_spare_1300-signoff-1, about -42 ps at 0.714 ns), behind a 240 ps
       list-macro read that no cell choice shortens, and bist_done to the top's BIST unit
       reads about -42 ps flat.
     - minor
     - The specification lists the recorded paths moved to 0.714 ns, as estimates, and
       states the macro read as a fixed part of the package-merge path.
     - placed timing at SS before the clock tree (run derivative-flow-1), and each RTL
       patch naming its path from a timing report
     - passed: placed +43.5 and +52.2 ps; no RTL patch was needed
   * - D4
     - The plan asked for groups near the north strip's registers, but no group may stand in
       the strip or the channels, so a strip register is at least 86.4 um from a legal
       group (133.5 um in release 1.4, run own-checks-metal-1). The 37 registers there are
       stage and canonical-code registers of the builder, which the strip does not need.
     - minor
     - No flip-flop of the top is placed in the north strip, which holds only the ingest
       port buffers.
     - the spacing check on both levels of release 2.0 (make check-spare-spacing-1400) and
       a listing of the north strip's cells (make strip-cells-1400)
     - passed: worst 16.36 and 19.58 um; no register in the strip (run own-checks-1400-1)
   * - D5
     - CI reached 19 min 31 s only after three benches moved to make signoff (run
       ci-metal-1). Release 2.0's bench at 0.714 ns (about 5 min) and the placement and
       early runs of two new levels bring it to 25 min or more.
     - minor
     - Release 1.4's bench at 0.769 ns leaves CI for make signoff, and CI is timed again
       with release 2.0 and recorded.
     - the CI run record with release 2.0
     - passed: 18 min 24 s (run ci-1400-1)

The review also found these sound: the port budgets of 356, 287 and 321 ps at the top and
343 ps in the partition, the port-skew limit of 35.7 ps, rst_n's 16 edges of 11.4 ns, the 27
and 13 edges of a software reset, the drop scaled to about 2.10% at the top and 0.27% in the
partition, and the stated macro draws. It took the time of the fourteen-configuration
sign-off, about 3.7 hours, as an estimate and not as a failing case; the run from a clean
checkout of release 2.0 took 173 minutes (run clean-signoff-8).

Review of the power recovery
============================

The power recovery of release 2.1 (Colborne-ETB specification, section Power recovery on
the 1.4 GHz die) was reviewed against the requirements, the released RTL, testbench,
constraints and run records and the kit's Liberty tables, with its power budget recomputed
from the recorded runs. Rows P1 to P10 name the test or run that covers each one. Row P11
is a fault of the plan that the implementation found; it was not in the review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P1
     - Full load minus idle is 4p + b + r = 38.776 mW and one partition minus idle p + b =
       7.240 mW, so the row bus draws at least 9.8 mW, and the levers work on at most
       29 mW. No lever had an expected saving.
     - serious
     - The target is 37.0 mW. Each lever is sized from a unit table of release 2.0 before
       it is judged, and the sum recorded.
     - the unit table and each lever's expected and measured saving (make power-units-1400,
       make power-units-lp)
     - passed: 7.8 mW expected, 7.7 mW measured (run power-units-lp-1)
   * - P2
     - Sign-off's power averages the whole workload run and counts a partition as one
       instance, so a table from it ranks the builder and the row bus 2.4 times too high.
     - serious
     - The table comes from the project's power check: flat netlists, the window's
       activity, power by instance summed by unit.
     - the table's total against the power check's figure (scripts/power_units.py fails on
       a difference over 1 uW)
     - passed: 40.598 mW at every group (run power-units-1400-1)
   * - P3
     - ICGx1 reaches the 60 ps slew at about 6.5 fF, eight flops; the locked top clock
       script turns every ICGx1 into ICGx4; a gate pays only where its enable is low in
       about a quarter of the cycles.
     - serious
     - Gates are sized by bank load in release 2.1's own clock scripts; banks are chosen
       from each enable's measured low fraction.
     - clock-pin slew at TT on both levels in sign-off, and the enables of every bank (make
       gate-enables-lp)
     - passed: partition 26.1 ps, top 40.4 ps (runs etb_hist_1400_lp-signoff-2,
       etb_1400_lp-signoff-3); gates sized at the tree's own aim (run lowpower-place-4)
   * - P4
     - Idle at most 1.82 mW, one partition at most 9.05 mW and the locked power goals sat
       below release 2.0's own figures.
     - minor
     - The targets use the recorded figures, 1.822 and 9.062 mW, held at three places.
     - the power check (make own-checks-lp) and the goals of both configurations
     - passed: 1.618 and 7.026 mW (run own-checks-lp-1); partition 53.22 mW of 54.3081,
       top 284.42 mW of 289.611
   * - P5
     - A recovery stopped at +5 ps a level leaves flat setup near +1.4 ps, since flat
       timing reads worse than a block alone.
     - minor
     - Each recovery batch is judged by flat timing at every corner and mode, and the last
       batch is undone below +5 ps.
     - the recovery stage's record of each batch, and its case (make recover-lp-case)
     - passed: on the top, 4 batches kept and 1 undone by flat setup at -1.9 ps; flat setup
       +9.8 ps and hold +8.4 ps after it (run lowpower-recover-1). The partition is not
       recovered
   * - P6
     - Sign-off's checks compare the netlist with the patched RTL, and the bench checks
       tbl_data only while it is valid, so a patch that changes an output in other cycles
       passes unseen.
     - minor
     - Both RTLs' outputs are compared in every cycle of the twelve runs, a difference
       allowed only where the interface leaves the output free.
     - make compare-rtl-lp, and its case with a shallower table queue
     - passed: no difference in any cycle
   * - P7
     - A survivor of a mutant bar cannot be listed, and a bar that fails cannot be mended
       in the locked bench.
     - minor
     - A survivor gets a better test in a testbench patch of release 2.1's own that only
       adds checks.
     - the mutant check of both configurations
     - passed: no survivor in the patched lane in sign-off's draw, so no patch
   * - P8
     - The flat shift-mode check reads scan_en at 1, and a gate with SE at 1 was taken to
       pass no edge, so gated registers would go untimed.
     - minor
     - The check counts the clock pins that carry a clock and fails on any without one.
       The kit's gates pass the clock with SE at 1, so they were timed before, and every
       figure of releases 1.1 to 2.0 is unchanged.
     - make check-flat-timing and make check-flat-timing-gates-case
     - passed: every register clocked in shift mode; the case fails
   * - P9
     - derivative.mk takes every derivative/rtl_*.patch by wildcard, so a new file there
       would change release 2.0; tools/synth.tcl has no gating switch.
     - minor
     - derivative/'s make files and tools/tools.mk are locked; release 2.1 has its own
       synthesis script and folder.
     - the lock check, and the rebuild of release 2.0 in the clean-checkout run
     - lock passed; the clean-checkout run rebuilt release 2.0 byte-identical and signed
       off all sixteen configurations, but was stopped during the project checks (run
       clean-signoff-9)
   * - P10
     - CI took 18 min 24 s with release 2.0's bench; release 2.1 needs its own bench and
       hints for its proof.
     - minor
     - Release 2.1's bench, levels and placed-partition proof with hints take release
       2.0's place in CI.
     - the CI run record with release 2.1
     - passed: 22 min 43 s and 26 min 41 s, each beside other runs (runs ci-lp-1 and
       ci-lp-2)
   * - P11
     - The plan put the row bus on M7, the layer of least capacitance with tracks. M7 runs
       north to south in this kit, so a west-east bus crosses on it only in its turns.
     - minor
     - M6, the horizontal layer of least capacitance, was tried for all 6,168 row-bus nets
       with M7 for their turns; the router could not route it.
     - the route with the layer setting (run lowpower-route-3)
     - not met: overflow 30,253, 97,413 violations; the bus routes as in release 2.0

The review found these sound: 37.0 mW against the split, the functional constraint files
naming no instance, the RTL gates' test input on scan_en, the command proving clock gates as
enables, the spacing check counting only flip-flops, synchronous resets opening inferred
gates, and make signoff at about 3.5 hours. It did not read the gating check's slack of each
enable, how the tree builder handles many small gated nets, free M7 tracks for the row bus,
or the builder's own power.
