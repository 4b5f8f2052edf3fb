CI with release 2.0 (run ci-1400-1)
===================================

.ci/run ran make ci in a clean clone of commit d19974c with an empty HOME, and passed (exit 0)
in 18 min 24 s. For part of that time the machine also ran a two-minute layout of the top
in a scratch copy, a sign-off power and drop run of that copy and the bad inputs of release
2.0's checks.

CI now runs release 2.0's bench at 0.714 ns through the top's configuration (signoff run
signoff/etb_1400.toml --only lock,design,bench), and the partition's configuration, whose
bench is the same twelve runs on the same copies, is not run twice. Release 1.4's bench at
0.769 ns left CI: make signoff runs signoff/etb_metal_1300.toml whole, which includes it
(run clean-signoff-7). Release 1.4's bench at 0.833 ns with coverage stays.

Release 2.0's partition and top are placed in CI, the top on the partition's placed views,
and signoff run --early judges each placed DEF. Their pins are copied from release 1.3's
and 1.4's abstracts, whose layouts CI does not build; no release after 1.1 moved a pin, so
CI copies them from the abstracts of release 1.1's placed levels instead, which make
check-pins-1400 in make signoff compares with the real ones. The floorplan and scan check
runs on both placed levels, with unused spare flops apart from the chains, and its bad
input, a spare flop clocked, fails as it must. The release 2.0 design descriptions are
checked against their generator, with a stale case.

::

   signoff/etb_1400.toml --only lock,design,bench: SIGNOFF PARTIAL etb_1400 (not signed off): 3 passed
   signoff/etb_hist_1400.toml --early build/etb_hist_1400/3_place.def: SIGNOFF PARTIAL etb_hist_1400 (not signed off): 5 passed
   signoff/etb_1400.toml --early build/etb_1400/3_place.def: SIGNOFF PARTIAL etb_1400 (not signed off): 5 passed
   PASS case floorplan_1400: FAIL scan: 1 faults
   PASS case derivative_design: FAIL build/checks/cases/etb_1400.json differs from designs/etb_metal_1300.json at 0.714 ns with the patched copies: run make derivative-designs
   rc=0 secs=1104

The time of each part was not taken in this run. The equivalence proof of CI still covers
release 1.1's placed partition only; release 2.0's netlists are proved by the sign-off runs'
equiv and rtl checks.
