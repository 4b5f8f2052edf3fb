etb_hist, second to fourth whole sign-off (runs etb_hist-signoff-2 to -4)
=========================================================================

With the port buffers, the 2.7 um M5 pitch and scan_mode allowed, run
etb_hist-signoff-2 passed every check but the record. Run etb_hist-signoff-3 was the
same layout with ``--record``, which wrote the partition's row of runs/signoff.csv.
It failed the testbench, whose new reset_sweep test stopped in every run, also in the
gate-level runs, while the testbench was being changed. The layout was not the cause:

::

   FAIL  bench        14 of 15 items passed
           fail run/test=reset_sweep: BENCH FAIL, after: BENCH ERROR at 33028.300 ns (clk 39650):
           core reset -1.416 ns after the request: STATUS 00000000
   FAIL  gatesim      23 of 24 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed

Between runs 3 and 4 the GDS writer was set to write no time stamps, so that the
same database gives the same file and the top's check of its levels can match the
partition's run to its GDS. Run etb_hist-signoff-4 then gave:

::

   SIGNOFF PASS etb_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=7842 die_area_um2=5897.3 core_area_um2=5567.9 cell_area_um2=1081.4
            wire_length_um=49037 power_mw=46.643 period_ns=0.833 setup_slack_ns=0.026596
            hold_slack_ns=0.013736

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in etb_hist-signoff-4
   * - setup, func, SS
     - 26.6 ps, lane 1 read data to the reduction tree
   * - hold, func, FF
     - 13.7 ps, lane 1 forward select to a scan input
   * - hold, func, SS
     - 38.1 ps
   * - port skew, SS
     - 6.1 ps against 41.7 ps allowed
   * - clock slew, TT
     - 23.3 ps against 60 ps
   * - IR drop
     - 0.321 % against 0.4 %
   * - DRC
     - 0 markers beyond the stock rules (11,460 stock markers not judged)
   * - power, TT
     - 46.6 mW, of which 44.2 mW the lane macros

The power and drop rest on the macros' stated 1.5 mW and their typical-only timing
views, so they are estimates. The deck ran on 36 of the die's 63 windows.
