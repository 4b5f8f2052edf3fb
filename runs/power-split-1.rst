Standard-cell power split of releases 1.1 to 1.4 (run power-split-1)
=====================================================================

The specification said that leakage was the main idle term. The power check now splits each
run's standard-cell power into the clock network, the registers, the other logic and the
leakage, from report_power's Clock, Sequential and Combinational groups, and fails where a
group, a column or a line of the report cannot be read, or where the parts do not add up to
the standard-cell figure. Run power-split-1 ran that check (make check-power) on the final
netlists of every release at both grades, on the working tree of commit ae6d2de. Each
release took the layouts, RTL and testbench that its own-check target gives, with every
output under build/power_split/RELEASE:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Release
     - Top
     - Partition
     - RTL and testbench
   * - 1.1
     - build/etb/7_eco
     - build/etb_hist/7_eco
     - rtl/, tb/
   * - 1.2
     - build/etb_eco/8_event
     - build/etb_hist/7_eco
     - release 1.2's patched copies
   * - 1.3
     - build/etb_spare/9_spare
     - build/etb_hist_spare/8_spare
     - release 1.2's patched copies
   * - 1.4
     - build/etb_metal/10_metal
     - build/etb_hist_spare/8_spare
     - release 1.4's patched copies

A dry run (make -n) of the same four commands listed only the kit's cell models in the run's
own folder and the check itself, and no layout stage. The patched copies under
build/etb_eco and build/etb_metal were compared with a fresh application of the patches and
are identical. Each simulation ran on one thread, three at a time, and the router on four.
The eight runs took 7 min 44 s and all passed. Their full-load totals are those of the
earlier project checks: 37.017 mW for release 1.1 at 1.3 GHz (run own-checks-4), 34.183 and
37.019 mW for release 1.2 (run own-checks-eco-1), 34.186 mW for release 1.3 (run
own-checks-spare-1) and 34.196 mW for release 1.4 (run own-checks-metal-1). Release 1.4 at
1.2 GHz::

     split of the standard-cell power, mW and share of the run's total
     run                 total   clock network       registers     other logic         leakage
     idle                1.411    1.144  81.1%    0.163  11.6%    0.000   0.0%    0.104   7.4%
     one_partition       7.612    3.004  39.5%    2.620  34.4%    1.901  25.0%    0.086   1.1%
     workload           34.196    7.639  22.3%   10.548  30.8%   15.919  46.6%    0.090   0.3%
   PASS power 1200: clk 0.833 ns, workload 34.196 mW, idle 4.1% (limit 15%), one_partition 22.3% (limit 40%)

Idle and full load of every release and grade are in the specification, section Power.
The one-partition runs follow. The releases differ by at most 0.02 mW in any part or
total, and the shares by at most 0.2 points.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 10 16 14 14 12

   * - Release
     - Grade
     - Run
     - Total, mW
     - Clock network
     - Registers
     - Other logic
     - Leakage
   * - 1.1
     - 1.2 GHz
     - one partition
     - 7.603
     - 3.000 (39.5%)
     - 2.617 (34.4%)
     - 1.901 (25.0%)
     - 0.086 (1.1%)
   * - 1.1
     - 1.3 GHz
     - one partition
     - 8.230
     - 3.249 (39.5%)
     - 2.835 (34.4%)
     - 2.060 (25.0%)
     - 0.086 (1.0%)
   * - 1.2
     - 1.2 GHz
     - one partition
     - 7.604
     - 3.000 (39.5%)
     - 2.617 (34.4%)
     - 1.901 (25.0%)
     - 0.086 (1.1%)
   * - 1.2
     - 1.3 GHz
     - one partition
     - 8.230
     - 3.249 (39.5%)
     - 2.835 (34.4%)
     - 2.060 (25.0%)
     - 0.086 (1.0%)
   * - 1.3
     - 1.2 GHz
     - one partition
     - 7.605
     - 3.001 (39.5%)
     - 2.617 (34.4%)
     - 1.901 (25.0%)
     - 0.086 (1.1%)
   * - 1.3
     - 1.3 GHz
     - one partition
     - 8.231
     - 3.250 (39.5%)
     - 2.835 (34.4%)
     - 2.060 (25.0%)
     - 0.086 (1.1%)
   * - 1.4
     - 1.2 GHz
     - one partition
     - 7.612
     - 3.004 (39.5%)
     - 2.620 (34.4%)
     - 1.901 (25.0%)
     - 0.086 (1.1%)
   * - 1.4
     - 1.3 GHz
     - one partition
     - 8.238
     - 3.254 (39.5%)
     - 2.838 (34.5%)
     - 2.060 (25.0%)
     - 0.086 (1.0%)

At idle the clock network dominates. In the idle window of release 1.4 at 1.2 GHz all 49
clock gates have a running clock input and a still output, and 150 of the 8,106 flops have
a clock that toggles (105 on clk and 45 on apb_clk). Every other pin holds still, so the
other logic draws no dynamic power.
These counts were read from the run's pin activity with a one-off script, which is not part
of the project. Leakage is 0.104 mW at idle at both grades, against 1.41 to 1.52 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Idle, release 1.4, 1.2 GHz
     - Specification before
     - Measured
   * - largest part
     - leakage
     - clock network, 1.144 mW (81.1%)
   * - leakage
     - not given
     - 0.104 mW (7.4%)

The check fails on a bad report. make check-power-split-case feeds it a stored report
without the Clock row (tests/cases/power_report_no_clock.txt) in place of report_power's::

   PASS case power_split: FAIL power 1300: power 1300 idle: report_power gives no Clock row

The two earlier power cases of make own-check-cases were run by hand with the same settings
and still fail for their reasons (workload 2448.0% of idle; the constraints give clk
769 ps). A report with a column missing, a line with an unreadable number, a row with a
value missing, no Total row, and an extra group whose power the split would leave out
were each fed to the report's parser outside the router, and each failed.

Not run: make own-checks, own-checks-eco, own-checks-spare, own-checks-metal and
own-check-cases as a whole; power at any corner but TT; the split of the macros' power.
The 1.4 GHz die of release 2.0 was not measured, since its layouts were still being built.
