Flat timing of release 1.3 against release 1.2, and the partition against release 1.1 (run spare-flat-1)
=========================================================================================================

make check-flat-compare-spare timed release 1.2 (top build/etb_eco/8_event with partition
build/etb_hist/7_eco) and release 1.3 (build/etb_spare/9_spare with
build/etb_hist_spare/8_spare) flat at SS, FF and TT, in the functional mode at both grades
and in the shift mode, and compared them endpoint by endpoint with release 1.2's rule: a
loss over 5 ps counts where less than 50 ps are left. It ran before the top's whole
sign-off runs. All nine comparisons pass; no endpoint appeared or vanished (21,894 setup
and 21,890 hold endpoints in each), and none is negative.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - Setup worst, 1.2 to 1.3
     - Hold worst, 1.2 to 1.3
     - Largest loss
     - Setup and hold endpoints moved over 1 ps
   * - SS func, 0.833 ns
     - +43.2 to +43.3 ps
     - +32.0 to +32.0 ps
     - 22.6 ps at scan_out[32]
     - 1,325
   * - SS func, 0.769 ns
     - +5.7 to +5.3 ps
     - +32.0 to +32.0 ps
     - 22.6 ps at scan_out[32]
     - 1,325
   * - SS shift
     - +5,278.2 to +5,278.2 ps
     - +26.6 to +26.6 ps
     - 22.6 ps
     - 1,332
   * - FF func, both grades
     - +203.7 to +204.1 ps (0.833 ns)
     - +11.6 to +11.6 ps
     - 7.9 ps at row_out_data[338]
     - 440
   * - FF shift
     - +5,649.7 to +5,649.7 ps
     - +7.9 to +7.9 ps
     - 7.9 ps
     - 440
   * - TT func, both grades
     - +150.4 to +149.9 ps (0.833 ns)
     - +21.2 to +21.2 ps
     - 36.0 ps at row_out_data[332]
     - 1,274

Most of the moved endpoints are ports (row_out_data 1,024, tbl_data 128, scan_out 72 at
SS). The top's port budgets count from the register nearest the mean clock arrival, which
moved from u_builder.u_presence.symbols[52] to u_rowbus.row_out_data[487] with arrivals
that changed by hundredths of a picosecond; sign-off picks its reference the same way. The
ports that lost most kept over 50 ps. Among register endpoints the largest loss is 7.2 ps
of setup at u_builder.g_stage[0].u_stage.page_total[25] SI, which keeps 428 ps. The 1.3 GHz
limiter, u_builder.u_tans.item_length[0][3] D, lost 0.4 ps to +5.3 ps; that change was not
traced further.

The partition alone
-------------------

make check-hist-compare-spare times the partition's netlist alone (spare/hist_timing.tcl)
with its own port budgets, release 1.1 against release 1.3, at the same nine cases. In its
first form, which let each layout choose its reference register, it failed at FF: scan_out[4]
and scan_out[5] lost 14.8 ps of both setup and hold, leaving 43.0 and 47.8 ps, with no path
delay changed, because the reference moved to another branch of the tree. The check now
counts the spare layout's budgets from the release's reference register
(g_lane[6].u_lane.last_word[13] at FF), and all nine pass:

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Case
     - Setup worst, 1.1 to 1.3
     - Hold worst, 1.1 to 1.3
     - Largest loss
   * - SS func, 0.833 and 0.769 ns
     - +58.4 to +58.4, +26.4 to +26.4 ps
     - +34.3 to +34.3 ps
     - 1.2 ps
   * - FF func and shift
     - +132.7 to +132.7 ps (0.769 ns)
     - +11.3 to +11.3 ps
     - 0.5 ps
   * - TT func and shift
     - +97.2 to +97.2 ps (0.769 ns)
     - +19.3 to +19.3 ps
     - 0.5 ps

Sign-off, which chooses its reference over all corners, reads the spare partition's output
hold at FF 0.5 ps lower than release 1.1 (+50.4 against +50.9 ps at scan_out[6]). make
check-hist-timing-case runs the partition alone at a 500 ps clock, which fails as it must.
