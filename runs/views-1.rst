Partition views against flat timing (run views-1)
=================================================

make check-view-timing ran on the final ECO layouts of both levels at commit 0852ce3, the
layouts whose sign-off reports read SIGNOFF PASS for etb_hist and SIGNOFF OPEN for etb on
the drop alone, with the slacks of runs etb_hist-signoff-4 and etb-signoff-5. At each
corner and mode it timed the top twice, each time in a session of its own. The first
session read the top's netlist and parasitics with u_hist0 to u_hist3 as cells of the
partition's timing view of that corner. The second read both netlists and both
extractions flat. Both took the worst setup and hold of the design and the slack through
each of the 480 ports of the four copies (clk aside). The six pairs took 15 s on 4 threads.

::

   SS func: worst setup +4.2 ps on the view, +4.2 ps flat; worst hold +25.8 and +25.8 ps
     view minus flat, setup: -2.8 ps at u_hist1/cnt_data[15] to +0.1 ps at u_hist2/cnt_ready
     view minus flat, hold: -0.2 ps at u_hist3/bist_fail[1] to +2.0 ps at u_hist1/cnt_data[15]
   PASS view timing: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 6 corner and mode pairs

Port budgets are set against the register nearest the mean clock arrival of the registers
that a session sees. Read flat, the partitions' 3,544 registers join that mean, and at SS
the helper then picked u_rowbus.row_out_data[220] (early arrival 408.2 ps) instead of
u_builder.u_pmerge.package_pop_left[5] (430.3 ps), which the session on the views picked.
The flat session therefore takes the view session's register, so that both time the
top's ports alike. The project's flat check (make check-flat-timing) keeps its own choice,
and reads the budgets of the top's ports about 22 ps earlier at SS and 11 ps earlier at TT
than the session on the views, which reads the top as sign-off does. Its hold of +5.4 ps at
SS (row_in_data[6]) is +27.5 ps with the views' register, and its setup of +47.2 ps at
pg1_valid is +26.2 ps. No check was changed for this.

.. list-table:: Worst of the whole design, in ps
   :header-rows: 1

   * - Corner, mode
     - Setup, view / flat
     - Hold, view / flat
   * - SS func
     - +4.2 / +4.2
     - +25.8 / +25.8
   * - SS shift
     - +5,294.9 / +5,294.9
     - +25.8 / +25.8
   * - TT func
     - +135.3 / +135.3
     - +19.5 / +19.5
   * - TT shift
     - +5,524.8 / +5,524.8
     - +17.8 / +17.8
   * - FF func
     - +191.2 / +191.2
     - +14.4 / +13.7
   * - FF shift
     - +5,650.2 / +5,650.2
     - +12.1 / +12.1

.. list-table:: Worst path through the partitions' ports, functional mode, in ps
   :header-rows: 1

   * - Corner
     - Ports, check
     - Port
     - Flat endpoint
     - View
     - Flat
     - View minus flat
   * - SS
     - inputs, setup
     - u_hist0/pg_valid
     - u_hist0/beat_data[62]
     - +25.2
     - +25.3
     - -0.1
   * - SS
     - inputs, hold
     - u_hist2/pg_valid
     - u_hist2/beat_data[23]
     - +94.3
     - +94.3
     - 0.0
   * - SS
     - outputs, setup
     - u_hist3/bist_done
     - u_bist.test_data
     - +53.2
     - +53.6
     - -0.4
   * - SS
     - outputs, hold
     - u_hist2/bist_fail[6]
     - u_bist.fail_hist[22]
     - +119.8
     - +119.8
     - 0.0
   * - TT
     - inputs, setup
     - u_hist1/pg_valid
     - u_hist1/beat_data[62]
     - +135.3
     - +135.3
     - -0.1
   * - TT
     - inputs, hold
     - u_hist2/pg_valid
     - u_hist2/beat_data[23]
     - +61.1
     - +61.1
     - 0.0
   * - TT
     - outputs, setup
     - u_hist1/pg_ready
     - pg1_ready
     - +200.0
     - +200.5
     - -0.4
   * - TT
     - outputs, hold
     - u_hist2/cnt_flags[0]
     - u_builder.g_stage[2].u_stage.page_flags[0]
     - +81.6
     - +81.2
     - +0.5
   * - FF
     - inputs, setup
     - u_hist1/pg_valid
     - u_hist1/beat_data[62]
     - +191.2
     - +191.2
     - 0.0
   * - FF
     - inputs, hold
     - u_hist2/pg_valid
     - u_hist2/beat_data[2]
     - +44.4
     - +44.4
     - 0.0
   * - FF
     - outputs, setup
     - u_hist3/pg_ready
     - pg3_ready
     - +252.4
     - +252.6
     - -0.2
   * - FF
     - outputs, hold
     - u_hist2/cnt_flags[0]
     - u_builder.g_stage[2].u_stage.page_flags[0]
     - +56.8
     - +56.5
     - +0.2

In the shift mode the worst hold through the ports is the same as in the functional mode,
and setup has over 5.5 ns to spare. Over all 480 ports the view was 0.1 ps optimistic for
setup at most, and for hold up to 2.0 ps at SS, 1.1 ps at TT and 0.6 ps at FF. The largest
differences sit on the count link's outputs. At u_hist1/cnt_data[15] the view's table puts
153.7 ps of slew on the 24.3 fF top net where flat timing reads 147.7 ps, because the view
interpolates between its load points of 23.04 and 46.08 fF. The following top cell is then
slower on both edges, so setup loses 2.8 ps and hold gains 2.0 ps. The hold slack of every
such port is above 56 ps at FF, so the difference is harmless. The check allows 3 ps of
optimism for it and fails above that. On a fast view made from the slow one
(tests/cases), it failed with 424 ports optimistic, by up to 222 ps for hold at
u_hist1/bist_done.

The views are timed with the top's 5% OCV derate on the four copies, as on every other
cell. With that derate set to 1.0 on the copies, u_hist1/cnt_data[15] gained 24.3 ps of
setup slack and 22.1 ps of hold slack at SS, so a view timed without it reads optimistic
for hold by about 22 ps against flat timing.

.. list-table:: Clock-to-output of the hand-off views at the tables' first point (clock slew 0, smallest load), in ps
   :header-rows: 1

   * - Arc, late rise
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - etb_hist, clk to cnt_valid
     - 459.4
     - 309.7
     - 225.2
   * - etb_hist, clk to pg_ready
     - 418.1
     - 291.0
     - 216.9
   * - etb, clk to tbl_valid
     - 598.7
     - 409.5
     - 303.7
   * - etb, apb_clk to apb_prdata[0]
     - 269.7
     - 181.3
     - 131.3

Each view was written in a session with its corner alone, so the fast views carry the fast
corner's clock-to-output.

Other figures for the integration notes
---------------------------------------

The sign-off reports of the same layouts give the mean clock arrival at the registers after
the clk pin as 458, 315 and 236 ps at SS, TT and FF for etb, 258, 181 and 136 ps for etb_hist
alone, and 108, 76 and 58 ps for apb_clk. The testbench's bist run on the RTL of commit
0852ce3, with a probe on the BIST sequencer, passed and gave the length of a BIST from an
idle block. The sequencer entered QUIESCE 3 clk edges after the APB write, the partitions
raised bist_done 706 cycles later, MARCH took 2,560 cycles, and ACK followed CHECK, 3,268
cycles after QUIESCE. Software read BIST_ACK about 2.75 us after its write.

The hand-off constraints are written at SS and name u_builder.u_pmerge.package_pop_left[5]
as the reference register of clk. At TT and FF the helper picks leaf_head1[15] and
leaf_head0[10] of the same unit, whose clocks arrive 3.1 and 4.6 ps later than that
register's.

Not checked
-----------

The top's own views (etb.ss.lib and the others) were not compared with flat timing, since
nothing above the top reads them here. The views are written in the functional mode, and the
shift-mode sessions read the same views. Every figure on a view is an estimate, and so is
every path through an SRAM macro, among them the worst setup at SS, which ends at the sort
list macro's address pins.
