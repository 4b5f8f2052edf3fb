Release 1.2 from a clean checkout (run clean-signoff-4)
=======================================================

make signoff ran in a fresh clone of commit 8700e8b (tag release-1.2) with an empty
build/, on 8 threads for the layout stages. It rebuilt release 1.1's partition and top
from their RTL to GDS with the frozen scripts, then the ECO's reference synthesis, the ECO
stage and its GDS, ran the whole sign-off runs of all six configurations one after another,
and then make own-checks on release 1.1's layout and make own-checks-eco (with make
check-flat-compare) on the ECO's, at both grades. It took 63 minutes 35 seconds and
exited 0. Every configuration signed off, the record check of each found its figures in
runs/signoff.csv, and the GDS of each level was byte for byte the one of the runs it
repeats (etb_hist-signoff-9, etb-signoff-9 and etb_eco-signoff-1 and their 1.3 GHz
twins).

::

   SIGNOFF PASS etb_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_hist_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS etb_eco_1300: 31 passed; not applicable: antenna, rebuilt, faults
   PASS scan: etb: 40 chains shift 8102 flops (4558 of the level's own), longest 645
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS scan: etb: 40 chains shift 8103 flops (4559 of the level's own), longest 645
   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.7 ps, hold worst 32.0 ps
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS flat compare 1300 SS func: 21892 setup and 21888 hold endpoints, setup worst 5.693 ps, hold worst 32.043 ps, largest loss 61.477 ps, 100 moved by more than 1 ps
   exit 0 seconds 3815

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256, first 16 digits
   * - build/etb_hist/etb_hist.gds
     - a3d4f6649fb22de1
   * - build/etb/etb.gds (release 1.1's top)
     - a91fc9ec526af204
   * - build/etb_eco/etb.gds (release 1.2's top)
     - eb705fac37b44cc9

The figures of every check equal those of runs etb_eco-signoff-1, etb_eco_1300-signoff-1,
own-checks-eco-1 and eco-flat-1, and of release 1.1's runs for the four released
configurations. The clean checkout did not run make handoff, the project's check cases or
make ci; those ran in the working checkout. Commits after 8700e8b change records, the
README and the ECO stage's held-wire check, which was moved into eco/held_check.tcl with
a bad case; the stage's GDS stayed byte-identical after that change.
