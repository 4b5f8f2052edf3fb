Release 2.1 from a clean checkout (run clean-signoff-9)
=======================================================

make signoff ran in a fresh clone of commit fa46704 (release 2.1) with an empty build/, on
8 threads for the layout stages, on a machine that had replaced the one of the earlier
runs. It rebuilt releases 1.1 to 1.4, 2.0 and 2.1 from their committed files, ran the
whole sign-off runs of all sixteen configurations one after another, and then the
project's checks on each release's layout: make own-checks, own-checks-eco,
own-checks-spare and own-checks-metal at 1.2 and 1.3 GHz, make own-checks-1400 and the
floorplan checks of release 2.0 at 1.4 GHz, and make own-checks-lp on release 2.1. It started
at 05:33:42 UTC. The sixteenth verdict came between 09:22 and 09:33, under four hours in,
and the run was stopped at 09:46:54 during its project checks, unfinished, for lack of time
(see below). CI ran beside it for its first 27 minutes (run ci-lp-2). A first start with make -j3 stopped after 2 s: the released ECO's patch rule
names two targets whose recipes ran at once, and one emptied the folder that the other
was patching; make signoff runs without -j, as the earlier clean runs did.

The clone stood outside the folder that holds the specification's locked files, so every
configuration's lock check read "not applicable". The lock check was therefore run alone
for all sixteen configurations in a clone of the same commit beside that folder
(``signoff run signoff/NAME.toml --only lock``), and passed for each.

::

   SIGNOFF PASS etb_hist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_hist_1300: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_1300: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS etb_eco_1300: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS etb_hist_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_hist_spare_1300: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS etb_spare_1300: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS etb_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS etb_metal_1300: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS etb_hist_1400: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_1400: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_hist_1400_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_1400_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project checks that followed ran in make signoff's order until the stop:

::

   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300
   PASS own checks: ... at grades 1200 1300                       (release 1.2's layout)
   PASS flat compare 1200 SS func: ... setup worst 43.221 ps, hold worst 32.043 ps ...
   PASS flat compare 1300 SS func: ... setup worst 5.693 ps, hold worst 32.043 ps ...
   (seven more flat compare lines of release 1.2 against release 1.1, all PASS)
   PASS flat timing 1200 SS func: clk 833 ps, setup worst 43.3 ps, hold worst 32.0 ps     (release 1.3's layouts)
   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.3 ps, hold worst 32.0 ps
   (seven more flat timing lines of release 1.3, all PASS)

The "..." and the parentheses are added here. make own-checks on release 1.1's layout and
make own-checks-eco with its flat comparison on release 1.2's passed whole; make
own-checks-spare was stopped after its flat timing had passed. Not run in this run: the
rest of own-checks-spare with the spacing rule (which fails at the top of releases 1.3
and 1.4, as listed), own-checks-metal, own-checks-1400, release 2.0's floorplan checks and
own-checks-lp. Their scripts are those of the working checkout, in which
own-checks-lp passed on byte-identical layouts of release 2.1 (run own-checks-lp-1) and
release 2.0's flat timing gave its recorded figures (same record); the released
releases' checks last ran whole in run clean-signoff-8, before the flat timing check
learnt to count clocked pins, whose change left every figure of releases 1.1 to 2.0 as
it was. The flat figures of releases 1.1 and 1.2 above are those of run clean-signoff-8.

The run's time to its sixteenth verdict, under four hours, leaves no room within about four
hours for the project checks that follow; a whole run of make signoff at release 2.1 is
still to be made and timed.

The ten GDS files and five DEFs came out byte-identical to those of run
clean-signoff-8 for releases 1.1 to 2.0 and to the working checkout's for release 2.1
(SHA-256, first 16 digits):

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
   * - build/etb_hist_1400_lp/etb_hist.gds (release 2.1's partition)
     - 67c7b215a1c67ceb
   * - build/etb_1400_lp/etb.gds (release 2.1's top)
     - a0d2ed5d99a68f14
   * - build/etb_hist_spare/8_spare.def
     - 2c02d132e24b7efb
   * - build/etb_spare/9_spare.def
     - 58c5269544ad75a9
   * - build/etb_metal/10_metal.def
     - 38b229455fd63734
   * - build/etb_hist_1400_lp/7_eco.def
     - 99a031b5dd83eb8e
   * - build/etb_1400_lp/8_recover.def
     - 5afa7b3a8b0aff74
