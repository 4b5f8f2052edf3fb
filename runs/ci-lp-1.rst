CI with release 2.1 (run ci-lp-1)
=================================

.ci/run ran make ci in a clean clone of commit 86a104b with an empty HOME, and passed (exit 0)
in 22 min 43 s. The machine also ran release 2.1's recovery trials in a scratch copy at the
same time, two layout sessions of four threads, so the time is long by an unknown share.

Release 2.1 takes release 2.0's place in CI. Its bench at 0.714 ns runs through the top's
configuration (signoff run signoff/etb_1400_lp.toml --only lock,design,bench). Its
partition and top are placed, the top on the partition's placed views, with pins copied
from release 1.1's placed abstracts, and signoff run --early judges each placed DEF. The
floorplan and scan check runs on both placed levels, with its bad input. The placed
partition, with its inferred clock gates, is proved equal to its patched RTL with the hints
of its own synthesis run, and a copy with two gate inputs exchanged is refused. The
release 2.1 design descriptions are checked against their generator, with a stale case.
Release 2.0's bench runs whole in make signoff (signoff/etb_1400.toml), and so do its
levels; its floorplan check moved there too.

::

   signoff/etb_1400_lp.toml --only lock,design,bench: SIGNOFF PARTIAL etb_1400_lp (not signed off): 2 passed
   PASS equiv etb_hist_lp 3_place: Verdict: EQUIVALENT (exit 0): ... clock_gates: as_enables ...
   PASS case equiv etb_hist_lp: Verdict: NOT-EQUIVALENT (exit 1)
   signoff/etb_hist_1400_lp.toml --early build/etb_hist_1400_lp/3_place.def: SIGNOFF PARTIAL etb_hist_1400_lp (not signed off): 4 passed
   signoff/etb_1400_lp.toml --early build/etb_1400_lp/3_place.def: SIGNOFF PARTIAL etb_1400_lp (not signed off): 4 passed
   PASS case floorplan_lp: FAIL scan: 1 faults
   PASS case lowpower_design: FAIL build/checks/cases/etb_hist_1400_lp.json differs from designs/etb_hist_1400.json with release 2.1's copies: run make lowpower-designs
   rc=0 seconds=1363

The time of each part was not taken.
