Release 2.0 from a clean checkout (run clean-signoff-8)
=======================================================

make signoff ran in a fresh clone of commit c7b5ccc (release 2.0) with an empty build/, on
8 threads for the layout stages and with nothing else running beside it. It rebuilt
releases 1.1 to 1.4 and release 2.0's two levels from their committed files, ran the whole
sign-off runs of all fourteen configurations one after another, and then the project's
checks on each release's layout: make own-checks, own-checks-eco, own-checks-spare and
own-checks-metal at 1.2 and 1.3 GHz and make own-checks-1400 at 1.4 GHz. It took 173
minutes (wall clock 2:52:39). Every configuration signed off with its record check passing.
Every project check passed but the spacing rule at the top of releases 1.3 and 1.4, which
is listed (signoff/pending, spare_spacing_etb), so make exited with status 2 after all the
rest had run.

::

   SIGNOFF PASS etb_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_hist_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_eco_1300: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_hist_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_hist_spare_1300: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_spare_1300: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_metal_1300: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_hist_1400: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_1400: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS own checks: ... at grades 1200 1300                       (release 1.2's layout)
   PASS own checks: ... at grades 1200 1300                       (release 1.3's layouts)
   FAIL spare spacing etb: 122 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_
   PASS own checks: ... at grades 1200 1300                       (release 1.4's layout)
   FAIL spare spacing etb: 204 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1400
   PASS own checks 1400: own-checks check-spare-spacing-1400 strip-cells-1400 check-pins-1400
   make: *** [Makefile:170: signoff] Error 1

The three "..." lines stand for the same list of checks as the first; the parentheses are
added here and are not in the log.

Release 2.0's figures came out as in the working runs: partition setup +7.6 ps and hold
+13.7 ps, top setup +12.9 ps and hold +9.9 ps (as etb_hist_1400-signoff-1 and
etb_1400-signoff-1); flat at 0.714 ns setup +9.3 ps at SS, hold +32.0 ps at SS and +11.4 ps
at FF, shift-mode hold +8.6 ps at FF; SLVT 12.7% of 67,929 cells; idle 4.5% and one
partition 22.3% of 40.598 mW; stated-draw drop 2.111%; partition utilization 53.5%; both
levels' spacing rule within 16.362 um (11 groups) and 19.575 um (40 groups); pins equal to
the released abstracts (as own-checks-1400-1). All 36 flat comparisons of releases 1.2 to
1.4 passed with the same worst slacks as in run clean-signoff-7 (release 1.4 against
release 1.3 at 1.3 GHz: setup +4.631 ps, hold +32.042 ps).

The project check scripts that changed after run clean-signoff-7 (the power split, the 1400
grade in the grade list, the stated-draw drop's rounding floor and the floorplan check's
unused spare flops) ran here on every released layout, and the released layouts' checks
gave the figures of their own runs (power 4.1% idle and 22.2% one partition; stated-draw
drop 1.770% and 1.918%).

The eight GDS files and the five spare, metal and final DEFs came out byte-identical to
those of the working checkout, and the six released GDS files to those of run
clean-signoff-7 (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - GDS and DEF
     - SHA-256, first 16 digits
   * - build/etb_hist/etb_hist.gds (release 1.1's partition)
     - a3d4f6649fb22de1
   * - build/etb/etb.gds (release 1.1's top)
     - a91fc9ec526af204
   * - build/etb_eco/etb.gds (release 1.2's top)
     - eb705fac37b44cc9
   * - build/etb_hist_spare/etb_hist.gds (release 1.3's partition)
     - 4ac0a2a4a43eedfe
   * - build/etb_spare/etb.gds (release 1.3's top)
     - ee65ff4ae63c52cc
   * - build/etb_metal/etb.gds (release 1.4's top)
     - 11cabc4b4f455a73
   * - build/etb_hist_1400/etb_hist.gds (release 2.0's partition)
     - 39712a6c6f666783
   * - build/etb_1400/etb.gds (release 2.0's top)
     - 3030301f3b1ebfe2
   * - build/etb_hist_spare/8_spare.def
     - 2c02d132e24b7efb
   * - build/etb_spare/9_spare.def
     - 58c5269544ad75a9
   * - build/etb_metal/10_metal.def
     - 38b229455fd63734
   * - build/etb_hist_1400/7_eco.def
     - 871786d3ce502ffe
   * - build/etb_1400/7_eco.def
     - e05f607ffe560287

Release 2.0 goes out with two items listed in signoff/pending under the project's own
keys, neither a sign-off item: the top's spacing rule of releases 1.3 and 1.4
(spare_spacing_etb; release 2.0's levels meet it) and the 1.4 GHz top's 1.9% drop aim
(drop_aim_etb_1400: 1.92% VSS against the aim, within the 2.1% share that sign-off
judges). The commit after c7b5ccc that records this run changes only documents and run
records.
