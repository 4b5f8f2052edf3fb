Release 1.1 from a clean checkout (run clean-signoff-3)
=======================================================

make signoff ran in a fresh clone of commit 2284b24 (tag release-1.1) with an empty
build/, on 8 threads for the layout stages. It rebuilt both levels from their RTL to GDS,
ran the whole sign-off runs of all four configurations one after another and then make
own-checks at both grades, in 36 minutes 12 seconds. All four configurations signed off,
the record check of each found its figures in runs/signoff.csv, and the GDS of each level
was byte for byte the one of runs etb_hist-signoff-9, etb_hist_1300-signoff-1,
etb-signoff-9 and etb_1300-signoff-1.

::

   SIGNOFF PASS etb_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb_hist_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS etb_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing 1300 SS func: clk 769 ps, setup worst 5.7 ps, hold worst 32.0 ps
   PASS flat timing 1200 SS func: clk 833 ps, setup worst 43.3 ps, hold worst 32.0 ps
   PASS ir stated 1300: worst rail 1.918% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS bist gates 1300: all 40 macros pass at clk 0.769 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS own checks: check-scan check-xprop check-xprop-gates check-flat-timing check-view-timing check-slvt check-power check-ir-stated check-partition-fit check-bist-gates at grades 1200 1300

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold
     - Power, sign-off's model
   * - etb_hist (1.2 GHz)
     - SIGNOFF PASS
     - +58.4 ps
     - +11.4 ps
     - 46.64 mW
   * - etb_hist_1300 (1.3 GHz)
     - SIGNOFF PASS
     - +26.4 ps
     - +11.4 ps
     - 50.48 mW
   * - etb (1.2 GHz)
     - SIGNOFF PASS
     - +44.9 ps
     - +10.2 ps
     - 248.39 mW
   * - etb_1300 (1.3 GHz)
     - SIGNOFF PASS
     - +12.9 ps
     - +10.2 ps
     - 268.82 mW

Every project check passed with the figures of run own-checks-4 (runs/grade-signoff-1.rst).
The whole runs' record checks passed, so every main figure lies within 2% of the
committed runs/signoff.csv. The clean clone did not run make handoff or make ci; CI is
recorded with the landing.
