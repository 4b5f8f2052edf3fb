Both levels from a clean checkout (run clean-signoff-1)
=======================================================

make signoff ran in a fresh clone of commit 10f6ab9 with its own empty build folder,
after the continuous-integration run had taken the partition through placement there.
It rebuilt the partition from placement and the top from synthesis, streamed both GDS,
ran both whole sign-off runs and then the project checks, in 18.5 minutes.

::

   SIGNOFF PASS etb_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN etb (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   FAIL ir stated: at 1.25 times full load with the stated macro draws: etb VSS 2.124% over its share of 2%

Both record checks passed, so the rebuilt layouts give the figures of runs
etb_hist-signoff-4 and etb-signoff-5 within 2%, and the drop check read exactly the
2.124% of run own-checks-1. That failure was the check's own fault (it held a drop at
1.25 times full load to a share set at full load), fixed in commit 2498761.

After that fix, make own-checks in the same clone (commit 0ec9c70) passed every check
with the figures of run own-checks-1: flat timing at every corner and mode, scan shift
through all 48 chains, the four-state runs, SLVT 0.0%, idle 3.7% and one partition 22.2%
of full load, and a summed drop of 2.42% at 1.25 times full load.
