Releases 1.1 to 1.4 from a clean checkout (run clean-signoff-6)
===============================================================

make signoff ran in a fresh clone of commit 8c00bf2 (release 1.4) with an empty build/, on 8
threads for the layout stages, while make ci ran in another clone for its first 30 minutes.
It rebuilt release 1.1's partition and top from their RTL to GDS with the frozen scripts,
release 1.2's reference synthesis, ECO stage and GDS, release 1.3's spare stage on both
levels with their GDS and views, and release 1.4's reference synthesis, metal-only stage and
GDS. It then ran the whole sign-off runs of all twelve configurations one after another,
and make own-checks on release 1.1's layout, make own-checks-eco on release 1.2's, make
own-checks-spare on release 1.3's and make own-checks-metal on release 1.4's, at both
grades. It took 164 minutes 10 seconds. Every configuration signed off, and the record
check of each found its figures in runs/signoff.csv. Every project check passed but the
spacing rule at the top, which failed on release 1.3's layout and on release 1.4's as listed
(signoff/pending, spare_spacing_etb), so make exited with an error (status 2) after all the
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
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS flat compare 1300 SS func: 21892 setup and 21888 hold endpoints, setup worst 5.693 ps, hold worst 32.043 ps, largest loss 61.477 ps, 100 moved by more than 1 ps
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS spare spacing etb_hist: 886 functional registers within 20.0 um of one of 9 whole groups, worst 18.684 um at u_reduce.pair_sum[3][15]$_DFFE_PP_
   FAIL spare spacing etb: 122 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_D
   PASS flat compare 1300 SS func: 21894 setup and 21890 hold endpoints, setup worst 5.296 ps, hold worst 32.042 ps, largest loss 22.584 ps, 1325 moved by more than 1 ps
   PASS flat compare 1300 SS func: 2958 setup and 2958 hold endpoints, setup worst 26.422 ps, hold worst 34.270 ps, largest loss 1.156 ps, 1 moved by more than 1 ps
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS spare spacing etb_hist: 886 functional registers within 20.0 um of one of 9 whole groups, worst 18.684 um at u_reduce.pair_sum[3][15]$_DFFE_PP_
   FAIL spare spacing etb: 204 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_D
   PASS flat compare 1300 SS func: 21894 setup and 21890 hold endpoints, setup worst 4.631 ps, hold worst 32.042 ps, largest loss 155.669 ps, 1989 moved by more than 1 ps
   make: *** [Makefile:169: signoff] Error 1
   real	164m9.688s

The flat comparison lines are, in order, release 1.2 against release 1.1, release 1.3
against release 1.2, the partition alone against release 1.1, and release 1.4 against
release 1.3; all 36 comparisons passed.

.. list-table::
   :header-rows: 1

   * - GDS and DEF
     - SHA-256, first 16 digits, clean and working checkouts alike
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
   * - build/etb_hist_spare/8_spare.def
     - 2c02d132e24b7efb
   * - build/etb_spare/9_spare.def
     - 58c5269544ad75a9
   * - build/etb_metal/10_metal.def
     - 38b229455fd63734

The GDS of releases 1.1 to 1.3 are the same as in run clean-signoff-5. Release 1.4's
netlist (10_metal.v) and reference synthesis (1_synth.v) are byte-identical to the working
checkout's too.

Dry run
-------

In the clean clone after the run, ``make -n signoff`` printed the twelve sign-off lines and
23 layout command lines and ran none of them: no file under build/, signoff/ or runs/
changed. The recipe names its sub-make through a variable of its own, so make does not run
the recipe's lines in a dry run.

Not run here
------------

The seeded drc runs of release 1.4 (run metal-signoff-1), make handoff, make
own-check-cases-metal and make drc-windows are not part of make signoff and were run in the
working checkout only.
