Release 2.1's recovery stage on the top (run lowpower-recover-1)
================================================================

``make recover-etb_lp`` (in make lowpower-layouts) ran the recovery stage on release 2.1's
top after its ECO stage, on commit 07cec5f's scripts with the case of commit 37f0c3f, from
build/etb_1400_lp/7_eco. Each batch changes at most 1,000 cells with 60 ps of setup and
15 ps of hold to spare in the level's own timing (and the same setup slack through the gates
they drive), leaves alone the cells within 10 um of a path under 10 ps, the spares, the
clock tree, the cells at the ports and, since commit 07cec5f, every cell with no timed path.
The first batch may resize; later ones change the threshold alone, which keeps every wire.
Flat timing of both levels at every corner and mode (make check-flat-timing) judges each
batch after extraction, and the power check's full-load activity prices it. The record is
build/recover_lp/batches.tsv; the table below copies it.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 12 11 11 14

   * - Batch
     - Verdict
     - Cells
     - Estimated
     - Flat setup SS
     - Flat hold FF
     - Power after
   * - 0
     - start (7_eco)
     -
     -
     - +9.8 ps
     - +8.4 ps
     - 32.565 mW
   * - 1
     - undone: flat setup at SS -1.9 ps (was +9.8); threshold changes only from here
     - 974 (589 threshold, 265 size, 120 both)
     - 394.3 uW
     - -1.9 ps
     - +8.5 ps
     - 32.565 mW
   * - 2
     - kept
     - 999
     - 309.3 uW
     - +9.8 ps
     - +8.4 ps
     - 32.273 mW (-292.8 uW)
   * - 3
     - kept
     - 998
     - 14.2 uW
     - +9.8 ps
     - +8.4 ps
     - 32.259 mW (-13.9 uW)
   * - 4
     - kept
     - 489
     - 0.7 uW
     - +9.8 ps
     - +8.4 ps
     - 32.258 mW (-0.7 uW)
   * - 5
     - kept
     - 1
     - 0.0 uW
     - +9.8 ps
     - +8.4 ps
     - 32.258 mW
   * - 6
     - no cell left with slack to spare
     - 0
     -
     -
     -
     -

The stage kept 4 batches of threshold changes, 2,487 cells, and saved 307.3 uW of 32.565 mW
(0.9%), against the 0.3 mW expected in the unit table's record (runs/lowpower-units-1.rst).
Flat setup at SS and hold at FF came out as they went in, +9.8 and +8.4 ps, since the
changed cells lie off the limiting paths. The stage's batches took 489 s and their checks
174 s on 4 threads. Batch 1, the only one that also resized cells, cost flat setup 11.7 ps,
so the judge undid it; which of its cells did so was not traced. The estimate of batch 2
was 5.6% over the measured saving.

The partition is not recovered, a choice and not a limit of the stage. The top is laid out on the partition's views, so a
recovered partition would need its views written again and the top's layout redone on them;
with the top's 0.3 mW recovered and the bar met by 4.7 mW, the partition's recovery was
left out. The recovery's case (make recover-lp-case, in make own-check-cases-lp) runs
batch 1 on a copy with a flat floor of 1,000 ps, so that any figure may only stay as it
was, and passes only if flat timing undoes the batch.

The rebuild of the stage after the case's commit gave a byte-identical 8_recover.def and
GDS.
