CI on release 2.1's signed-off commit (run ci-lp-2)
===================================================

.ci/run ran make ci in a clean clone of commit fa46704 (release 2.1 signed off) with an
empty HOME, and passed (exit 0) in 26 min 41 s. The machine ran the clean-checkout make
signoff of the same commit (run clean-signoff-9) beside it, then in its layout stages and
its first sign-off runs, so the time is long by an unknown share; run ci-lp-1, beside
layout trials, took 22 min 43 s on commit 86a104b with the same CI content.

CI's content is as in run ci-lp-1: release 2.1's bench through the top's configuration,
both levels of release 2.1 placed with signoff run --early on each placed DEF, the
floorplan and scan check of both placed levels with its bad input, the proof of the
placed partition with its synthesis hints and its refused copy, and the design
descriptions against their generator with a stale case; the earlier releases' benches,
descriptions, configurations and bad designs as before. Of the log's 61 verdict lines 60
begin with PASS; the one FAIL line is the inner verdict of the case reset_length_short,
whose PASS line stands above it.

::

   PASS case floorplan_lp: FAIL scan: 1 faults
   PASS designs/etb_1400_lp.json is designs/etb_1400.json with the copies in build/etb_1400_lp of rtl/etb_apb.sv rtl/etb.sv rtl/etb_reset.sv tb/etb_tb.sv rtl/etb_hist_lane.sv
   PASS case lowpower_design: FAIL build/checks/cases/etb_hist_1400_lp.json differs from designs/etb_hist_1400.json with release 2.1's copies: run make lowpower-designs
   rc=0 seconds=1601
