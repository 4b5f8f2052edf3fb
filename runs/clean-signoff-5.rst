Release 1.3 from a clean checkout (run clean-signoff-5)
=======================================================

make signoff ran in a fresh clone of commit 4819e8a with an empty build/, on 8 threads for
the layout stages, while make ci ran in another clone for its first 22 minutes. It rebuilt
release 1.1's partition and top from their RTL to GDS with the frozen scripts, release
1.2's reference synthesis, ECO stage and GDS, and release 1.3's spare stage on both levels
with their GDS and views. It then ran the whole sign-off runs of all ten configurations one
after another, and make own-checks on release 1.1's layout, make own-checks-eco (with make
check-flat-compare) on release 1.2's and make own-checks-spare on release 1.3's, at both
grades. It took 120 minutes 39 seconds. Every configuration signed off, and the record
check of each found its figures in runs/signoff.csv. Every project check passed but the
spacing rule at the top, which failed as listed (runs/spare-stage-1.rst), so make exited
with an error (status 2) after all the rest had run.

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
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS spare spacing etb_hist: 886 functional registers within 20.0 um of one of 9 whole groups, worst 18.684 um at u_reduce.pair_sum[3][15]$_DFFE_PP_
   FAIL spare spacing etb: 122 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_
   PASS flat compare 1300 SS func: 21892 setup and 21888 hold endpoints, setup worst 5.693 ps, hold worst 32.043 ps, largest loss 61.477 ps, 100 moved by more than 1 ps
   PASS flat compare 1300 SS func: 21894 setup and 21890 hold endpoints, setup worst 5.296 ps, hold worst 32.042 ps, largest loss 22.584 ps, 1325 moved by more than 1 ps
   PASS flat compare 1300 SS func: 2958 setup and 2958 hold endpoints, setup worst 26.422 ps, hold worst 34.270 ps, largest loss 1.156 ps, 1 moved by more than 1 ps
   make: *** [Makefile:166: signoff] Error 1
   real	120m38.912s

The first flat comparison line is release 1.2 against release 1.1, the second release 1.3
against release 1.2 and the third the partition alone against release 1.1; all 27
comparisons passed.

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
   * - build/etb_hist_spare/8_spare.def
     - 2c02d132e24b7efb
   * - build/etb_spare/9_spare.def
     - 58c5269544ad75a9

The figures of every check equal those of the runs that it repeats (runs/spare-signoff-1.rst,
runs/own-checks-spare-1.rst, runs/spare-flat-1.rst for release 1.3, and the release 1.2
and 1.1 runs). The clean checkout did not run make handoff, the project's check cases,
the one-group trial or the metal-only trial; those ran in the working checkout. Commits
after 4819e8a change records, the README and the integration notes only.

make ci from .ci/run in two clean clones of the same code with an empty HOME passed both
times: in 22 minutes 32 seconds beside this run (commit d5ae73d, which differs from 4819e8a
in tools/README.rst alone), and in 20 minutes 56 seconds alone on the machine (commit
4819e8a).
