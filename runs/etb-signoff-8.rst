Both levels with the fault-injecting testbench (runs etb_hist-signoff-7 and etb-signoff-8)
==========================================================================================

After release 1.0 the macro models took fault injection and the testbench added BIST
with faulty macros, checks of every macro's enables and of the package-merge reads, and
a check of BIST_BUSY while BIST_ACK is high. The layouts did not change. Both whole runs
were made with ``--record`` from the working tree of commit aef0581, which wrote the
builder's phase figures into runs/signoff.csv.

::

   SIGNOFF PASS etb_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS etb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  mutants (etb)  survivor 11 (all): rtl/etb_stage.sv:112: u_builder.g_stage[0].u_stage.accept stuck at 1
   figures: bench_build_sort_cycles=1830 bench_build_package_merge_cycles=5004 bench_build_tans_cycles=286
            bench_build_canon_cycles=259 bench_build_cycles=7379 bench_table_out_cycles=285

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (etb_hist-signoff-6, etb-signoff-7)
     - Runs etb_hist-signoff-7, etb-signoff-8
   * - mutants caught, partition
     - all but etb_hist_bist next_down
     - all, none survives
   * - mutants caught, top
     - all but etb_stage accept and etb_pmerge leaf_issue_left[5]
     - all but etb_stage accept (control mutants 100%)
   * - coverage, top, lines and branches
     - 99.8% and 99.5%
     - 99.8% and 99.5%
   * - coverage, partition, lines and branches
     - 98.4% and 99.2%
     - 98.4% and 99.2%
   * - testbench, twelve runs on the RTL
     - 5.8 s
     - 7.8 s
   * - power at TT, sign-off's model
     - 247.61 mW (top), 46.65 mW (partition)
     - 247.46 mW, 46.61 mW

Every other figure is the release's. The power moved by 0.06% with the same layouts and
the same workload figures; the cause was not looked into.
