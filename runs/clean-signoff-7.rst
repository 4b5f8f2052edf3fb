The released configurations after the 1400 case (run clean-signoff-7)
=====================================================================

The functional constraints of both levels gained a 1400 case for ETB_GRADE, for release
2.0's 1.4 GHz die, and nothing else: the 1200 and 1300 cases stand as they were. Since
every released stage takes the constraints among its inputs, make signoff ran in a fresh
clone of commit ae6d2de (the constraints' change and the new grade's limits) with an empty
build/, on 8 threads for the layout stages. It rebuilt releases 1.1 to 1.4 from their RTL,
ran the whole sign-off runs of all twelve released configurations one after another and the
project's checks on the four releases' layouts at both grades. It took 157 minutes (wall
clock 2:37:03), while release 2.0's layouts were built and tried in the working checkout
beside it. Every configuration signed off with its record check passing, and every project
check passed but the spacing rule at the top of releases 1.3 and 1.4, which is listed
(signoff/pending, spare_spacing_etb), so make exited with status 2 after all the rest had
run.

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
   FAIL spare spacing etb: 122 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_
   FAIL spare spacing etb: 204 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_
   make: *** [Makefile:169: signoff] Error 1

All 36 flat comparisons passed with the same worst slacks as in run clean-signoff-6 (release
1.4 against release 1.3 at 1.3 GHz: setup +4.631 ps, hold +32.042 ps).

The six GDS files and the three spare and metal DEFs came out byte-identical to those of run
clean-signoff-6, which were release 1.4's (SHA-256, first 16 digits):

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
   * - build/etb_hist_spare/8_spare.def
     - 2c02d132e24b7efb
   * - build/etb_spare/9_spare.def
     - 58c5269544ad75a9
   * - build/etb_metal/10_metal.def
     - 38b229455fd63734

The working checkout's builds of releases 1.1 to 1.4, made before the change, also equal the
clean clone's, file by file, for every database, DEF, netlist, view and GDS that both hold.

This run covers the commit that changed the constraints. Later commits add release 2.0's own
files and the Makefile lines that build and sign it off, and change no input of a released
layout or sign-off configuration. They do change project check scripts that the released
layouts' checks share: the power check's split (run on every released layout in run
power-split-1), the 1400 grade in scripts/grades.mk, the stated-draw drop's reading of a
power part a rounding step below zero, and the floorplan check's handling of unused spare
flops. The released layouts' own checks were not run again with those scripts, and make
signoff of the fourteen configurations from a clean checkout was not run.
