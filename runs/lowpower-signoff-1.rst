Release 2.1's sign-off and the top's drop (runs etb_hist_1400_lp-signoff-1 and -2, etb_1400_lp-signoff-1 to -3, lowpower-ir-1 to -3)
=====================================================================================================================================

Both levels of release 2.1 were signed off with signoff/etb_hist_1400_lp.toml and
signoff/etb_1400_lp.toml. The partition passed at the first whole run. The top failed its
first whole run on the static drop alone, and three changes were read by sign-off's drop
check alone (``signoff run signoff/etb_1400_lp.toml --only ir --out ...``) before the
recovery stage; its second whole run failed on the slew of one net that the recovery had
slowed, and its third passed. Figures are sign-off's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Layout
     - Outcome
   * - etb_hist_1400_lp-signoff-1 (--record)
     - partition, 7_eco
     - SIGNOFF PASS: setup +12.7 ps SS, hold +11.4 ps FF, port skew 16.7 ps, clock-pin slew
       26.1 ps, power 53.22 mW (goal 54.3081), drop 0.23% VDD and 0.27% VSS, mutants 100%
   * - etb_1400_lp-signoff-1 (--record)
     - top, 7_eco with release 2.0's ECO rules
     - SIGNOFF FAIL on ir alone: 2.1361% VDD at (151.09, 6.75 um) against 2.1%; setup
       +12.4 ps, hold +11.6 ps, port skew 27.1 ps, slew 40.4 ps, power 285.0 mW
   * - lowpower-ir-1 (--only ir)
     - top, 7_eco with the row bus's repeaters and input hold buffers sized down
     - 2.1087% VDD at the same place: FAIL
   * - lowpower-ir-2 (--only ir)
     - top, clock buffers kept off the peak's rows before the tree, and a setup round after
       the ECO
     - 2.1119% VDD: FAIL; idle power rose to 1.844 mW, over its 1.822 mW limit, so the
       change was taken back
   * - lowpower-ir-3 (--only ir)
     - top of lowpower-ir-2 after a trial of the recovery stage
     - 2.0934% VDD: PASS
   * - etb_1400_lp-signoff-2 (--record)
     - top, 8_recover on the sized ECO (first form of the recovery)
     - SIGNOFF FAIL on electrical: ten pins at 346 ps against the 320 ps slew limit at SS,
       all loads of one inverter of the scan enable's tree that the recovery had taken from
       SLVT to RVT; power, ir and levels could not run, since the partition's report was
       missing on a new machine
   * - etb_hist_1400_lp-signoff-2
     - partition, 7_eco, rebuilt byte-identical on the new machine
     - SIGNOFF PASS with the figures of etb_hist_1400_lp-signoff-1; record check passed
   * - etb_1400_lp-signoff-3 (--record)
     - top, 8_recover with untimed cells left alone
     - SIGNOFF PASS

The drop
--------

The top's first whole run peaked on VDD at (151.09, 6.75 um), in the band's bottom rows
between the merge list and the table macro, where the row bus's repeaters stand in the
middle of its span. Release 2.0's peak was on VSS at the band's west end (1.92%), and
release 2.1 reads 1.71% there. Each change was aimed at the current under that spot:

* sizing the row bus's repeaters and the hold buffers in front of its first stage down
  after repair (764 of 5,150 cells smaller; lowpower/etb/rowbus_sizes.tcl), which took the
  peak from 2.136% to 2.109%;
* keeping the clock tree's buffers off the peak's rows, which gave 2.112% and cost idle
  power, so it was taken back;
* the recovery stage, whose threshold swaps lower the current everywhere: 2.033% on the
  kept layout (etb_1400_lp-signoff-3).

The drop stays over the plan's aim of 1.9%, listed in signoff/pending (drop_aim_etb_1400_lp)
with release 2.0's grid forms in drop_aim_etb_1400.

The scan enable's tree
----------------------

The constraints hold scan_en at 0 in the functional mode and at 1 in the shift mode, so
the flow's timer gives the scan enable's buffer tree no slack and no slew. Sign-off checks
its slew all the same. The first form of the recovery took cells with no timed path as
having slack to spare, and one inverter of that tree, rebuffer64, went from
INVx1_ASAP7_75t_SL to INVx1_ASAP7_75t_R and drove its ten loads at 346 ps. The recovery now
leaves every cell with no timed path alone (45 such cells had been changed, for a few
microwatts of leakage), and came out with 2,487 changed cells in place of 2,525 and the same
32.258 mW.

etb_1400_lp-signoff-3
---------------------

Excerpt, from runs/etb_1400_lp.signoff.txt::

   SIGNOFF PASS etb_1400_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir pass drop/VDD: 2.0326 % (at most 2.1), 14.2 mV at load_slew10607 (151.092, 6.75)
   ir pass drop/VSS: 1.7096 % (at most 2.1), 12 mV at clkbuf_leaf_31_clk (89.694, 48.6)
   slack pass setup/func/SS: 0.011645 ns (at least 0), scan_in[32] to u_rowbus.stage_data[125]$_DFF_P_/SI
   slack pass hold/func/FF: 0.010692 ns (at least 0), row_in_data[443] to u_rowbus.stage_data[443]$_DFF_P_/D
   clocks pass port_skew/func/SS/clk: 0.027081 ns (at most 0.0357), ... 0 of 1237 port registers over
   clocks pass slew/func/TT: 40.392 ps (at most 60), u_rowbus.row_out_data[269]$_DFF_P_/CLK; 0 of 4562 pins over
   goals pass power_mw: 284.42 (at most 289.61)
   mutants pass all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)

The surviving mutant is release 2.0's, in the builder's stage unit, which release 2.1 does
not change. The setup limiter is scan_in[32] into a row-bus stage register's scan input in
the functional mode, against the port budget. The flow's timer, reading the saved database
and its extraction in a new session, gives that path -14.1 ps both on the ECO database and
after the recovery: it launches the budget from the clock of u_builder.u_tans.remainder[3][13]
(544 ps at SS), while the ECO stage's own report, in its session, gave the level +9.8 ps.
Sign-off reads +11.6 ps and flat timing +9.8 ps. The cause of the 26 ps between the flow's
timer and sign-off on this port path was not traced; it is listed in the verification notes.
