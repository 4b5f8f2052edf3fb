Flat timing against sign-off on the tANS path (run tans-gap-1)
==============================================================

make check-flat-timing reads +5.7 ps of setup at SS and 0.769 ns on the path from
u_builder.u_tans.arrive_index[2] to u_builder.u_tans.item_length[0][3], and the sign-off
run of the top at the same grade (etb_1300-signoff-1) reads +25.0 ps on it. The path lies
inside the top. It was timed again stage by stage on the release 1.1 layout (final
databases in build/, working tree of commit ea75317): the flat check's own session
unchanged, the same session with one input swapped at a time, and a session of the top
alone in OpenROAD on the partition's slow view and on the extraction that the sign-off run
wrote. The 19.3 ps have two causes, and neither is an error of the check.

Lines of the flat check, of the sign-off runs' slack tables (timing/func/SS/sta.tsv of
etb_1300 and etb) and of the stage in question in each path report:

::

   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.7 ps, hold worst 32.0 ps
   slack max setup 0 0.024992 u_builder.u_tans.item_length[0][3]$_DFF_P_/D u_builder.u_tans.arrive_index[2]$_DFF_P_/QN
   slack max setup 0 0.088991 u_builder.u_tans.item_length[0][3]$_DFF_P_/D u_builder.u_tans.arrive_index[2]$_DFF_P_/QN
   flat:     1    1.1129   29.7313   81.9218  853.2610 v _31148_/Y (OA332x1_ASAP7_75t_R)
   OpenROAD: 1    1.0466   28.6604   69.8738  825.7380 v _31148_/Y (OA332x1_ASAP7_75t_R)

Cause
-----

The flat check runs in the router, whose timer takes the inputs of a gate that carry one
signal as switching together. The sign-off timer takes each input alone from the Liberty
tables. On this path _31148_ (OA332x1_ASAP7_75t_R) has net _16236_ from _31146_
on A1, B1 and C1. Its falling A1 to Y arc is 66.6 ps from the table at 29 ps input slew
and 1.04 fF, and the router adds 10.7 ps to it for the three inputs, so the stage reads
81.9 ps after the 5% late derate against 69.9 ps in sign-off. This costs 11.4 ps of slack.
The kit's Liberty has no figure for inputs that switch together.

The rest comes from the two extractions of the one layout. The flat check reads the
flow's SPEF from the router's extractor, and the sign-off run extracts the layout again
with OpenROAD's extractor on the same rules file. Over the 32,359 nets that both files
hold, the flow's SPEF has 7.9% more capacitance (median 8.5% on nets over 1 fF), with
more of it to ground and less as coupling, while the resistance differs by 1 to 2%. On
this path the data stages are 7.7 ps slower with the flow's SPEF. The common clock path is 10.9 ps slower
late and 9.9 ps slower early, and CRPR takes all of it back (55.8 ps against 54.8 ps). The
two branches after clkbuf_3_1__f__05080_ differ by only 0.2 ps of skew.

.. list-table::
   :header-rows: 1

   * - Net
     - Flow's SPEF
     - Sign-off's SPEF
   * - net1894 (rebuffer1894, fanout 18)
     - 8.04 fF, 1,679 ohm
     - 7.50 fF, 1,714 ohm
   * - _16238_ (_31148_/Y)
     - 0.59 fF, 188 ohm
     - 0.52 fF, 190 ohm
   * - net12130 (common clock path)
     - 15.49 fF, 1,929 ohm
     - 13.97 fF, 1,956 ohm
   * - clknet_3_1__f__05080_ (last common net)
     - 20.87 fF, 2,552 ohm
     - 19.72 fF, 2,584 ohm
   * - clknet_leaf_10__05080_ (launch leaf)
     - 9.85 fF, 1,431 ohm
     - 9.39 fF, 1,461 ohm
   * - clknet_leaf_11__05080_ (capture leaf)
     - 4.07 fF, 752 ohm
     - 3.93 fF, 763 ohm

Everything else is the same in both timings: the SS libraries, the derates of 1.05 late
and 0.95 early on cells and nets, CRPR, the 25 ps setup uncertainty, and a single RC
corner (the sign-off run's SS, FF and TT SPEF files are identical). The sign-off run's
copies of the sequential libraries, which drop the condition on the clock gates' arcs,
change nothing on this path (+5.7 ps either way). The clock port's wire is reported on a
different line by each timer, with the same sum.

.. list-table::
   :header-rows: 1

   * - Stage, 0.769 ns, SS
     - Flat check
     - Sign-off
     - Difference
   * - launch clock, common part to clkbuf_3_1__f__05080_/Y
     - 461.7 ps
     - 450.9 ps
     - +10.9 ps
   * - launch clock, branch to arrive_index[2]
     - 61.1 ps
     - 60.2 ps
     - +0.9 ps
   * - _31148_, A1 to Y
     - 81.9 ps
     - 69.9 ps
     - +12.0 ps
   * - other data stages, clock to D
     - 636.1 ps
     - 628.9 ps
     - +7.1 ps
   * - capture clock, common part
     - 405.9 ps
     - 396.0 ps
     - +9.9 ps
   * - capture clock, branch to item_length[0][3]
     - 57.5 ps
     - 56.8 ps
     - +0.7 ps
   * - CRPR
     - 55.8 ps
     - 54.8 ps
     - +1.0 ps
   * - library setup time
     - 16.8 ps
     - 16.9 ps
     - -0.1 ps
   * - slack
     - +5.7 ps
     - +25.0 ps
     - -19.3 ps

The sign-off column is the session of the top alone in OpenROAD, which gives the same
slack as the sign-off reports at both grades (24.992 ps and 88.991 ps).

Result
------

No file was changed. The flat check times what the specification asks for (SS with 5%
OCV on extracted parasitics) and is more pessimistic than sign-off on both counts, so its
+5.7 ps remains the figure for this path. With the router's model of joined inputs
switched off and sign-off's extraction read in its place, the flat session gives +24.9
ps at 0.769 ns and +88.9 ps at 0.833 ns, against sign-off's +25.0 ps and +89.0 ps.

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - 0.769 ns
     - 0.833 ns
   * - flat check as it stands
     - flow's
     - +5.7 ps
     - +69.7 ps
   * - flat check
     - sign-off's
     - +13.5 ps
     - +77.5 ps
   * - flat check, inputs timed one by one
     - flow's
     - +17.0 ps
     - +81.0 ps
   * - flat check, inputs timed one by one
     - sign-off's
     - +24.9 ps
     - +88.9 ps
   * - top alone in OpenROAD, partition's slow view
     - flow's
     - +17.0 ps
     - +81.0 ps
   * - top alone in OpenROAD, partition's slow view
     - sign-off's
     - +25.0 ps
     - +89.0 ps

With inputs timed one by one on the flow's SPEF, the flat worst setup at 0.769 ns would
move to u_bist.top_error[7] at +10.3 ps. At 0.833 ns the path is not the worst in any
session.

Not checked
-----------

Only setup at SS in the functional mode was compared. Hold, the FF and TT corners, the
shift mode and other paths were not. Whether the added delay for joined inputs is right
for this OA332 stack was not simulated at transistor level. Why the two extractors differ
on the same rules file was not traced, and the router's extraction settings were not
varied. The flat check's bad case was not run again, since the check did not change.
