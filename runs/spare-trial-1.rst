One spare group at each level through the checks that see a spare (run spare-trial-1)
======================================================================================

Before any level got its groups in full, the spare stage ran with a limit of one group
(make spare-trial, SPARE_GROUP_LIMIT = 1) on copies of release 1.1's partition and of
release 1.2's top, in build/spare_trial. Each copy then went through the ten checks that
see a spare, with configurations that point the spare ones at the copies::

   signoff run build/spare_trial/etb_hist_spare.toml \
     --only frozen,equiv,rtl,slack,constrained,electrical,clocks,lvs,drc,gatesim --out build/spare_trial/signoff_hist
   signoff run build/spare_trial/etb_spare.toml \
     --only frozen,equiv,rtl,slack,constrained,electrical,clocks,lvs,drc,gatesim --out build/spare_trial/signoff_top

The trial's group was the stage's form at the time: 16 cells and two tie cells, one site
of padding either side of each cell. Its first route on the partition left 7 violations,
because SDFHx1 and ICGx1 carry M2 and V1 obstructions that the site search did not yet
keep clear of held wires; with every M1 and M2 shape of a cell kept 0.036 um from other
nets' metal, both levels routed clean in one pass.

Both runs gave SIGNOFF PARTIAL with all ten checks passing. No constraint was added for
the spares, and none selects them.

What each check did with an unclocked register whose outputs are open
----------------------------------------------------------------------

Each figure is compared with the level's released run (etb_hist-signoff-9 for the
partition, etb_eco-signoff-1 for the top).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Reading of the spares
   * - frozen
     - 18 cells added and 2 nets rerouted at each level, none moved or removed. The two
       flops count as logic changes and the two flops and the clock gate as clock-tree
       changes ("frozen.except allows 2 changes", "allows 3 changes"); spare_* covers
       exactly these.
   * - equiv
     - 894 of 894 registers at the partition and 4,559 of 4,559 at the top, as
       released: a register that no output can see is no compare point. No undecided
       point.
   * - rtl
     - Passes with the same compare points as released (top: 48 of 15,086 points rest on
       random cycles, as in release 1.2).
   * - slack
     - No new endpoint (5,916 and 21,068 timed endpoints, as released). Partition setup
       +58.4 ps and hold +11.4 ps unchanged; top setup +45.2 ps against +44.8, hold
       +10.2 ps unchanged.
   * - constrained
     - "0 register clock pins have no clock": a clock pin on a tie net reads as constant,
       not as an unclocked register. No unconstrained endpoint.
   * - electrical
     - Passes. "neither Liberty nor the SDC limits fanout": TIELOx1 has no
       max_capacitance and its net no transition, so a tie net meets no limit.
   * - clocks
     - The trees have 894 clock pins at the partition and 4,571 at the top, as released;
       the spare flops and clock gate are no sinks.
   * - lvs
     - The two tie nets add to the nets traced (9,549 against 9,547 at the partition,
       32,433 against 32,431 at the top); no open or short.
   * - drc
     - Clean.
   * - gatesim
     - 24 of 24 items pass; the spares' unknown states reach no output.

The stage that followed
-----------------------

The full stage kept the trial's method and added what the top needed, since its band
between the list macros and the row-bus stages has short runs of free sites: spares abut
their neighbours (no padding), a group whose cells spread over more than 30 um (width plus
height) or that brings no new register within reach is taken out, and planning repeats
for the registers left out of reach, three rounds at most. The partition's whole runs
(etb_hist_spare-signoff-1 and its 1.3 GHz twin) and the top's are recorded in
runs/spare-signoff-1.rst.

Not run in the trial: the checks that do not read a spare cell (bench, coverage, mutants,
crossings and the rest of the whole run).
