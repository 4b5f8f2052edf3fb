Partition views against flat timing on the final layouts (run views-2)
======================================================================

make check-view-timing timed the top of run etb-signoff-7 on the partition's timing
views of run etb_hist-signoff-6, and again flat with both final netlists and their
parasitics, at each corner and mode, with the port budgets counted from the same
reference register. It passed: at every port of the four partition copies the view is
within 3 ps of flat timing or pessimistic. Figures in ps; those on the view are
estimates.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Worst setup, view / flat
     - Worst hold, view / flat
     - Port, setup
     - View / flat
     - Port, hold
     - View / flat
     - View minus flat, every port, setup / hold
   * - SS func
     - +5.3 / +5.3
     - +8.8 / +8.8
     - u_hist3/pg_valid
     - +29.5 / +29.5
     - u_hist1/pg_valid
     - +58.7 / +58.7
     - -2.3 to +0.1 / -0.1 to +1.7
   * - SS shift
     - +5115.1 / +5115.1
     - +8.8 / +8.8
     - u_hist3/scan_in[0]
     - +5603.2 / +5603.2
     - u_hist1/pg_valid
     - +58.7 / +58.7
     - -2.3 to +0.1 / -0.1 to +1.7
   * - TT func
     - +136.0 / +136.0
     - +10.8 / +10.8
     - u_hist3/pg_valid
     - +136.0 / +136.0
     - u_hist1/pg_valid
     - +35.2 / +35.2
     - -1.8 to +0.1 / -0.1 to +1.1
   * - TT shift
     - +5399.3 / +5399.3
     - +10.8 / +10.8
     - u_hist3/pg_valid
     - +5718.0 / +5718.0
     - u_hist1/pg_valid
     - +35.2 / +35.2
     - -1.8 to +0.1 / -0.1 to +1.1
   * - FF func
     - +192.8 / +192.8
     - +10.1 / +10.1
     - u_hist3/pg_valid
     - +192.8 / +192.8
     - u_hist1/pg_valid
     - +23.9 / +24.0
     - -1.1 to +0.1 / -0.2 to +0.6
   * - FF shift
     - +5543.6 / +5543.6
     - +10.1 / +10.1
     - u_hist3/pg_valid
     - +5774.8 / +5774.8
     - u_hist1/pg_valid
     - +23.9 / +24.0
     - -1.1 to +0.1 / -0.2 to +0.6

For hold the view is up to 1.7 ps optimistic at SS, 1.1 ps at TT and 0.6 ps at FF, and
for setup at most 0.1 ps; the largest differences are on the BIST and count-link
outputs, whose slews the view takes from its tables between their load points. The
comparison of run views-1, on the layouts of run etb-signoff-5, gave 2.0, 1.1 and 0.6 ps.
The top's own views were not compared in this way.
