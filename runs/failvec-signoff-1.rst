Sign-off of releases 1.5 and 2.2 (runs etb_failvec-signoff-1, etb_failvec_1300-signoff-1, etb_1400_failvec-signoff-1)
=====================================================================================================================

The three configurations were run one at a time with --record, each after the partition run
that it reads had been made again on the rebuilt partition (etb_hist_spare and
etb_hist_spare_1300 for release 1.5, etb_hist_1400_lp for release 2.2: all three SIGNOFF
PASS). Each took about 26 minutes beside other runs. Excerpts are in
runs/etb_failvec.signoff.txt, runs/etb_failvec_1300.signoff.txt and
runs/etb_1400_failvec.signoff.txt.

.. code-block:: text

   SIGNOFF PASS etb_failvec: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS etb_failvec_1300: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS etb_1400_failvec: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed
           note: logic: frozen.except allows 40 changes

Figures against the releases they mend
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.4 at 1.2 GHz
     - 1.5 at 1.2 GHz
     - 1.4 at 1.3 GHz / 1.5
     - 2.1 / 2.2 at 1.4 GHz
   * - setup, SS
     - +44.3 ps
     - +44.3 ps
     - +12.3 / +12.3 ps
     - +11.6 / +11.6 ps
   * - hold, FF
     - +9.4 ps
     - +9.4 ps
     - +9.4 / +9.4 ps
     - +10.7 / +10.7 ps
   * - port skew, clock-pin slew
     - 27.9 ps, 29.4 ps
     - 27.9 ps, 29.4 ps
     - 27.9 ps, 29.4 ps
     - 27.1 ps, 40.4 ps
   * - static drop
     - 1.80%
     - 1.80%
     - 1.95% / 1.95%
     - 2.03% / 2.03%
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - n/a / 0, 0, 0, 0
     - n/a / 0, 0, 0, 0
   * - nets rerouted (goal at most 5)
     - n/a
     - 5
     - n/a / 5
     - n/a / 5
   * - lines, branches, mutants
     - 99.77%, 99.83%, 96.7%
     - 99.77%, 99.83%, 96.7%
     - the same
     - 99.77%, 99.83%, 96.7%

Release 1.4's figures are those of runs/metal-signoff-1.rst and release 2.1's those of
runs/etb_1400_lp.signoff.txt. Equivalence compares each
layout with its release's patched RTL resynthesized by the released script and settings;
the frozen check starts from the released final DEF, keeps ports, pins, pin order, outline,
placement, base layers, logic and clock tree, and allows the 40 fail registers as the only
changed registers. The mutant survivor is release 1.1's, in the stage unit's page flags,
which make proof-stage-mutant shows never reaches the builder. Gate-level simulation ran
the bench's twelve runs, the bist run with its two fail-vector rounds among them, on the
synthesized and final netlists from four starts each.

The static drop of release 2.2 stays over the plan's 1.9% aim as release 2.1's does, and
is listed in signoff/pending under drop_aim_etb_1400_failvec.

DRC windows
-----------

Each whole run's drc check draws 90 of the die's 450 windows. make drc-windows-failvec lists
the windows that hold a new wire or via of the touched nets against the released DEF and
the runs that drew them. On release 2.2 all 3 were drawn by the whole run. On release 1.5,
4 of 5 were; x10 y2, which holds the new metal of net357 only, was drawn by no whole run.
Seeded runs of the drc check alone (``signoff run signoff/etb_failvec.toml --only drc -j 4
--seed N --out build/signoff_try/failvec_drc_seedN``) were made for it: see the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - drc
     - x10 y2
   * - seed 1
     - PASS
     - not drawn
   * - seed 2
     - PASS
     - not drawn
   * - seed 3
     - PASS
     - not drawn
   * - seed 4
     - PASS
     - drawn
   * - seed 5
     - PASS
     - drawn

Seeds 1 to 3 ran one after another and seeds 4 and 5 side by side, each about 19 minutes
on 4 cores. Every seeded run gave drc PASS; the markers that it did not judge lie in 13 or
14 rules that stock blocks break too, as in the whole runs. With the whole runs and the five seeded ones, make
drc-windows-failvec (FAILVEC_DRC_RUNS naming their folders) reads:

.. code-block:: text

   x10 y2     99.360   19.872  109.296   29.808    1 net  (net357)  drawn by build/signoff_try/failvec_drc_seed4, build/signoff_try/failvec_drc_seed5
   PASS drc windows: every one of the 5 windows that hold the nets' new wires was drawn
   PASS drc windows: every one of the 3 windows that hold the nets' new wires was drawn

The seeded runs' folders are outside the build that make signoff writes, so make
drc-windows-failvec in a clean checkout reads the whole runs alone and fails on release
1.5's x10 y2.
