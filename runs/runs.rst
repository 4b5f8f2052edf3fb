Runs
====

One row a run that decided something. Slacks are the worst of the slow corner for
setup and of the fast corner for hold, as sign-off read them where the run reached
it, else as the flow read them at the stage reached. Area is the cell area without
fill, taps and macros. Overflow counts global-route edges without a free track.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 9 10 9 8 10 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - etb_hist-signoff-1
     - etb_hist
     - sign-off, FAIL
     - +16.6 ps
     - 0
     - +13.9 ps
     - 0
     - 0
     - 1,074 um2
   * - etb_hist-signoff-2
     - etb_hist
     - sign-off, FAIL (record only)
     - +26.6 ps
     - 0
     - +13.7 ps
     - 0
     - 0
     - 1,081 um2
   * - etb_hist-signoff-3
     - etb_hist
     - sign-off, FAIL (testbench)
     - +26.6 ps
     - 0
     - +13.7 ps
     - 0
     - 0
     - 1,081 um2
   * - etb_hist-signoff-4
     - etb_hist
     - sign-off, PASS
     - +26.6 ps
     - 0
     - +13.7 ps
     - 0
     - 0
     - 1,081 um2
   * - etb-place-3
     - etb
     - clock tree
     - -299.1 ps
     - not kept
     - -110.5 ps
     -
     -
     -
   * - etb-place-6
     - etb
     - clock tree
     - -6.7 ps
     - not kept
     - +19.1 ps
     -
     -
     -
   * - etb-route-1
     - etb
     - global route, stopped
     - -1,893 ps
     - -941.7 ns
     - not reached
     - 0
     -
     - +20.5 % in one repair
   * - etb-route-2
     - etb
     - detailed route
     - -104.9 ps
     - not kept
     - +10.1 ps
     - 0
     - 82
     -
   * - etb-signoff-1
     - etb
     - sign-off, FAIL
     - -140.0 ps
     - -19.87 ns
     - -22.5 ps (shift)
     - 0
     - 0
     - 4,345 um2
   * - etb-signoff-2
     - etb
     - sign-off, FAIL
     - -139.1 ps
     - -19.83 ns
     - -22.5 ps (shift)
     - 0
     - 0
     - 4,345 um2
   * - etb-signoff-3
     - etb
     - sign-off, FAIL
     - -36.6 ps
     - -1.12 ns
     - +3.2 ps
     - 0
     - 0
     - 4,117 um2
   * - etb-signoff-4
     - etb
     - sign-off, FAIL (clocks), open (ir, slack)
     - -35.2 ps
     - -1.08 ns
     - +2.9 ps
     - 0
     - 0
     - 4,114 um2
   * - etb-signoff-5
     - etb
     - sign-off, OPEN (ir)
     - +7.1 ps
     - 0
     - +13.0 ps
     - 0
     - 0
     - 3,914 um2
   * - clean-signoff-1
     - etb_hist
     - sign-off from a clean checkout, PASS
     - +26.6 ps
     - 0
     - +13.7 ps
     - 0
     - 0
     - 1,081 um2
   * - clean-signoff-1
     - etb
     - sign-off from a clean checkout, OPEN (ir)
     - +7.1 ps
     - 0
     - +13.0 ps
     - 0
     - 0
     - 3,914 um2
   * - etb-grid-1 (design 1)
     - etb
     - global route, failed on congestion
     - -
     - -
     - -
     - not routed
     - -
     - -
   * - etb-grid-1 (design 2)
     - etb
     - detailed route, 17 violations left
     - -
     - -
     - -
     - 0
     - 17
     - -
   * - etb_hist-signoff-5
     - etb_hist
     - sign-off, PASS
     - +30.2 ps
     - 0
     - +13.8 ps
     - 0
     - 0
     - 1,081 um2
   * - etb_hist-signoff-6
     - etb_hist
     - sign-off with --record, PASS
     - +30.2 ps
     - 0
     - +13.8 ps
     - 0
     - 0
     - 1,081 um2
   * - etb-signoff-6
     - etb
     - sign-off, FAIL (record only)
     - +14.0 ps
     - 0
     - +7.9 ps
     - 0
     - 0
     - 4,042 um2
   * - etb-signoff-7
     - etb
     - sign-off with --record, PASS
     - +14.0 ps
     - 0
     - +7.9 ps
     - 0
     - 0
     - 4,042 um2
   * - clean-signoff-2
     - etb_hist
     - sign-off from a clean checkout, PASS
     - +30.2 ps
     - 0
     - +13.8 ps
     - 0
     - 0
     - 1,081 um2
   * - clean-signoff-2
     - etb
     - sign-off from a clean checkout, PASS
     - +14.0 ps
     - 0
     - +7.9 ps
     - 0
     - 0
     - 4,042 um2
   * - etb_hist-signoff-7
     - etb_hist
     - sign-off with --record, fault-injecting testbench, PASS
     - +30.2 ps
     - 0
     - +13.8 ps
     - 0
     - 0
     - 1,081 um2
   * - etb-signoff-8
     - etb
     - sign-off with --record, fault-injecting testbench, PASS
     - +14.0 ps
     - 0
     - +7.9 ps
     - 0
     - 0
     - 4,042 um2
   * - etb-route-3
     - etb
     - detailed route at 0.769 ns, 1,893 violations left
     - -35.0 ps
     - not kept
     - -
     - 13,622
     - 1,893
     - -
   * - etb_hist-signoff-8
     - etb_hist
     - sign-off at 1.2 GHz, FAIL (record only)
     - +58.4 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 1,072 um2
   * - etb_hist_1300-signoff-1
     - etb_hist
     - sign-off at 1.3 GHz with --record, PASS
     - +26.4 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 1,072 um2
   * - etb_hist-signoff-9
     - etb_hist
     - sign-off at 1.2 GHz with --record, PASS
     - +58.4 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 1,072 um2
   * - etb_1300-signoff-1
     - etb
     - sign-off at 1.3 GHz with --record, PASS
     - +12.9 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,004 um2
   * - etb-signoff-9
     - etb
     - sign-off at 1.2 GHz with --record, PASS
     - +44.9 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,004 um2
   * - clean-signoff-3
     - both, both grades
     - sign-off from a clean checkout of release 1.1, four PASS
     - +12.9 ps (etb_1300)
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,004 um2
   * - etb_eco-signoff-1
     - etb
     - ECO on release 1.1's top, sign-off at 1.2 GHz with --record, PASS
     - +44.8 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,005 um2
   * - etb_eco_1300-signoff-1
     - etb
     - ECO on release 1.1's top, sign-off at 1.3 GHz with --record, PASS
     - +12.8 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,005 um2
   * - spare-trial-1
     - both
     - one spare group a level on copies, ten checks, PARTIAL with all ten passing
     - +58.4, +45.2 ps
     - 0
     - +11.4, +10.2 ps
     - 0
     - 0
     - not computed (--only)
   * - etb_hist_spare-signoff-1
     - etb_hist
     - 9 spare groups on release 1.1's partition, sign-off at 1.2 GHz with --record, PASS
     - +58.9 ps
     - 0
     - +12.0 ps
     - 0
     - 0
     - 1,091 um2
   * - etb_hist_spare_1300-signoff-1
     - etb_hist
     - the same at 1.3 GHz with --record, PASS
     - +26.9 ps
     - 0
     - +12.0 ps
     - 0
     - 0
     - 1,091 um2
   * - etb_spare-signoff-1
     - etb
     - 34 spare groups on release 1.2's top, sign-off at 1.2 GHz with --record, PASS
     - +45.3 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,078 um2
   * - etb_spare_1300-signoff-1
     - etb
     - the same at 1.3 GHz with --record, PASS
     - +12.9 ps
     - 0
     - +10.2 ps
     - 0
     - 0
     - 4,078 um2
   * - metal-stage-1
     - etb
     - release 1.4's metal-only stage on release 1.3's top, 28 nets routed, router DRC clean
     -
     -
     -
     - 0
     - 0
     - 4,078 um2
   * - etb_metal-signoff-1
     - etb
     - release 1.4, CTRL.CORE_RST in metal alone, sign-off at 1.2 GHz with --record, PASS
     - +44.3 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,078 um2
   * - etb_metal_1300-signoff-1
     - etb
     - the same at 1.3 GHz with --record, PASS
     - +12.3 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,078 um2
   * - derivative-flow-1
     - etb_hist
     - release 2.0 at 0.714 ns, flow to 7_eco, before sign-off
     - +10.2 ps
     - 0
     - +13.6 ps
     - 0
     - 0
     - 1,106 um2
   * - derivative-flow-1
     - etb
     - release 2.0 at 0.714 ns, flow to 7_eco; first passes -4.5 to -26.1 ps
     - +8.9 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 4,124 um2
   * - etb_hist_1400-signoff-1
     - etb_hist
     - release 2.0, the 1.4 GHz die, sign-off with --record, PASS
     - +7.6 ps
     - 0
     - +13.7 ps
     - 0
     - 0
     - 1,106 um2
   * - etb_1400-signoff-1
     - etb
     - release 2.0 with the grid of derivative-grid-1, sign-off with --record, PASS
     - +12.9 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 4,124 um2
   * - etb_hist_1400_lp-signoff-1
     - etb_hist
     - release 2.1, sign-off with --record, PASS
     - +12.7 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 1,075 um2
   * - etb_1400_lp-signoff-1
     - etb
     - release 2.1's first top, sign-off with --record, FAIL (ir 2.136%)
     - +12.4 ps
     - 0
     - +11.6 ps
     - 0
     - 0
     - not kept
   * - etb_1400_lp-signoff-2
     - etb
     - first recovery, sign-off with --record, FAIL (electrical; power, ir, levels not run)
     - +11.6 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 4,072 um2
   * - etb_hist_1400_lp-signoff-2
     - etb_hist
     - release 2.1 rebuilt, sign-off, PASS
     - +12.7 ps
     - 0
     - +11.4 ps
     - 0
     - 0
     - 1,075 um2
   * - etb_1400_lp-signoff-3
     - etb
     - release 2.1, recovery stage, sign-off with --record, PASS
     - +11.6 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 4,072 um2
   * - etb_failvec-signoff-1
     - etb
     - release 1.5 at 1.2 GHz, metal-only stage, sign-off with --record, PASS
     - +44.3 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,078 um2
   * - etb_failvec_1300-signoff-1
     - etb
     - release 1.5 at 1.3 GHz, metal-only stage, sign-off with --record, PASS
     - +12.3 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 4,078 um2
   * - etb_1400_failvec-signoff-1
     - etb
     - release 2.2, metal-only stage, sign-off with --record, PASS
     - +11.6 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 4,072 um2

Run etb-grid-1 compared three grids at placement and global route (record
runs/etb-grid-1.rst). Runs etb_hist-signoff-5 and -6 and etb-signoff-6 and -7 were made
from a separate checkout of their commit with build/ shared.
Runs etb_hist-signoff-7 and etb-signoff-8 and the project checks of run own-checks-3 (all
pass, now with BIST of all 40 macros on the final netlists, each macro in turn faulty)
ran after release 1.0 on the same layouts (record runs/etb-signoff-8.rst).
Run etb-route-3 is the top's first layout at 0.769 ns, whose detailed route did not close,
and its placement trials (record runs/etb-route-3.rst); the kept setting routed clean.
Runs etb_hist-signoff-8 and -9, etb_hist_1300-signoff-1, etb-signoff-9 and
etb_1300-signoff-1 sign off the one layout of release 1.1 at both grades (record
runs/grade-signoff-1.rst).
Run clean-signoff-3 rebuilt release 1.1 (tag release-1.1) from a clean checkout and signed
off all four configurations with byte-identical GDS (record runs/clean-signoff-3.rst).
Runs etb_eco-signoff-1 and etb_eco_1300-signoff-1 sign off release 1.2, the core-reset
event ECO on release 1.1's routed top, with 15 cells added, none moved and 36 nets
rerouted (record runs/etb_eco-signoff-1.rst). Run eco-flat-1 compared flat timing of the
release and the ECO endpoint by endpoint (record runs/eco-flat-1.rst), and run tans-gap-1
found the cause of the flat check's 19 ps gap to sign-off on the tANS path (record
runs/tans-gap-1.rst).
Run clean-signoff-4 rebuilt release 1.2 (tag release-1.2) from a clean checkout, signed off
all six configurations and passed the project's checks on both layouts with byte-identical
GDS, in 64 minutes (record runs/clean-signoff-4.rst).
Run spare-trial-1 tried one spare group at each level through the ten checks that see a
spare (record runs/spare-trial-1.rst), and run spare-stage-1 placed the groups in full
(record runs/spare-stage-1.rst). Runs etb_hist_spare-signoff-1, etb_hist_spare_1300-signoff-1,
etb_spare-signoff-1 and etb_spare_1300-signoff-1 sign off release 1.3 (record
runs/spare-signoff-1.rst). Run spare-flat-1 compared flat timing with release 1.2 and the
partition alone with release 1.1 (record runs/spare-flat-1.rst), run own-checks-spare-1 ran
the project's checks on the spare layouts (record runs/own-checks-spare-1.rst), and run
metal-trial-1 made a metal-only change on a copy of the top (record runs/metal-trial-1.rst).
Run clean-signoff-5 rebuilt releases 1.1, 1.2 and 1.3 (commit 4819e8a) from a clean
checkout, signed off all ten configurations and ran the project's checks on the three
layouts with byte-identical GDS, in 121 minutes; only the top's spacing rule failed, as
listed (record runs/clean-signoff-5.rst).
Run metal-stage-1 built release 1.4's software core reset from release 1.3's spares in metal
alone (record runs/metal-stage-1.rst), and runs etb_metal-signoff-1 and
etb_metal_1300-signoff-1 sign it off, with seeded drc runs that drew every window holding
the change's new wires (record runs/metal-signoff-1.rst). Run metal-flat-1 compared flat
timing with release 1.3 (record runs/metal-flat-1.rst), run metal-bench-1 ran release 1.4's
bench, its bad designs and the gate-level power-up (record runs/metal-bench-1.rst), and run
own-checks-metal-1 ran the project's checks on release 1.4's layout (record
runs/own-checks-metal-1.rst).
Run clean-signoff-6 rebuilt releases 1.1 to 1.4 (commit 8c00bf2) from a clean checkout,
signed off all twelve configurations and ran the project's checks on the four layouts with
byte-identical GDS, in 164 minutes; only the top's spacing rule failed, as listed (record
runs/clean-signoff-6.rst).
Run ci-metal-1 timed CI with release 1.4 in clean clones: 27 min 42 s with seven function
checks, then 19 min 31 s once release 1.1's bench at 1.3 GHz and release 1.2's were left to
make signoff (record runs/ci-metal-1.rst).
Run power-split-1 split the power check's figures into clock network, registers, other
logic and leakage on every released layout at both grades (record runs/power-split-1.rst).
Run clean-signoff-7 rebuilt releases 1.1 to 1.4 from a clean checkout of commit ae6d2de,
whose constraints gained the 1.4 GHz die's case, with byte-identical GDS, and signed off all
twelve configurations in 157 minutes; only the top's spacing rule failed, as listed (record
runs/clean-signoff-7.rst).
Run derivative-bench-1 ran release 2.0's bench at 0.714 ns on the RTL (record
runs/derivative-bench-1.rst). Run derivative-flow-1 laid out both levels of the 1.4 GHz die
and closed them in the flow after the top's clock tree was traced and changed (record
runs/derivative-flow-1.rst), and run derivative-grid-1 gave the top's grid metal where the
drop peaked (record runs/derivative-grid-1.rst). Runs etb_hist_1400-signoff-1 and
etb_1400-signoff-1 sign off release 2.0, and run own-checks-1400-1 ran the project's checks
on it (record runs/derivative-signoff-1.rst).
Run ci-1400-1 timed CI with release 2.0's bench, placement and early runs, and without
release 1.4's bench at 1.3 GHz: 18 min 24 s in a clean clone (record runs/ci-1400-1.rst).
Run clean-signoff-8 ran make signoff from a clean checkout of release 2.0 (commit c7b5ccc):
it rebuilt releases 1.1 to 1.4 and 2.0 with byte-identical GDS, signed off all fourteen
configurations and ran the project's checks on every release's layout in 173 minutes; only
the top's spacing rule of releases 1.3 and 1.4 failed, as listed (record
runs/clean-signoff-8.rst).
Runs power-units-1400-1, gate-enables-lp-1, placed-power-1 and power-units-lp-1 took
release 2.0's power apart by unit and measured release 2.1's levers (record
runs/lowpower-units-1.rst); runs lowpower-place-1 to -6 and lowpower-route-1 to -3 laid out
release 2.1's first full pass (record runs/lowpower-flow-1.rst); run ci-lp-1 timed CI with
release 2.1's bench, levels and proof in release 2.0's place: 22 min 43 s beside other
runs (record runs/ci-lp-1.rst).
Runs etb_hist_1400_lp-signoff-1 and -2 and etb_1400_lp-signoff-1 to -3 sign off release
2.1, and runs lowpower-ir-1 to -3 read the top's drop alone after each change made for it
(record runs/lowpower-signoff-1.rst). Run lowpower-recover-1 is the top's recovery stage
(record runs/lowpower-recover-1.rst), run power-units-lp-2 gives the final unit table
(record runs/lowpower-units-2.rst), and run own-checks-lp-1 ran the project's checks on
release 2.1's layouts (record runs/own-checks-lp-1.rst).
Run ci-lp-2 ran CI on commit fa46704 beside the clean-checkout run: 26 min 41 s, passed
(record runs/ci-lp-2.rst).
Run clean-signoff-9 ran make signoff from a clean checkout of release 2.1 (commit
fa46704): it rebuilt releases 1.1 to 2.1 with byte-identical GDS and signed off all
sixteen configurations in under four hours, and was stopped during the project checks that
follow (record runs/clean-signoff-9.rst).
Run failvec-stage-1 is releases 1.5's and 2.2's metal-only stage on the final tops of
releases 1.4 and 2.1 (record runs/failvec-stage-1.rst), run failvec-bench-1 the bench's
fail-vector test before and after the mend (record runs/failvec-bench-1.rst), runs
etb_failvec-signoff-1, etb_failvec_1300-signoff-1 and etb_1400_failvec-signoff-1 sign them
off, with seeded drc runs for a window that the whole runs did not draw (record
runs/failvec-signoff-1.rst), and run own-checks-failvec-1 ran the project's checks on both
layouts (record runs/own-checks-failvec-1.rst).
Run ci-failvec-1 timed CI with releases 1.5's and 2.2's descriptions, bench runs and cases:
33 min 0 s alone in a clean clone of commit d41ca02 (record runs/ci-failvec-1.rst).
