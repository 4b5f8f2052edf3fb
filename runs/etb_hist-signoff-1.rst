etb_hist, first whole sign-off (run etb_hist-signoff-1)
=======================================================

The partition was built with both corners in the flow: setup repaired at SS, hold
at FF with a 10 ps margin, and every stage after routing reading the extracted SPEF
once for each corner. Its GDS was streamed from the final database by KLayout, and
its LEF and three timing views were written in one session per corner. The whole
sign-off run failed on three checks of its own and on the missing record.

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 17 ports meet logic with no buffer or pad between: bist_run, cnt_ready, pg_data[11], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.53629 % (at most 0.4), 3.75 mV at g_lane[3].u_lane.u_regfile.u_macro (61.496, 62.784)
           fail drop/VSS: 0.56586 % (at most 0.4), 3.96 mV at g_lane[3].u_lane.u_regfile.u_macro (61.496, 62.784)
   ERROR record       runs/signoff.csv has no row for etb_hist

The partition reads no scan_mode, which the specification allows, so the port is
listed under ``[[allow]]`` with that reason. Seventeen inputs met logic directly,
because the flow buffered no ports. Placement now runs ``buffer_ports`` and puts a
named buffer on scan_en and scan_mode, which sit under case analysis and are passed
by.

The drop peaked at a lane macro. A 64x64 macro is 8.36 um wide, so M5 straps at a
5.4 um pitch crossed each of its M4 supply pins at most twice and the pins carried
the macro's current along their length. The M5 pitch was halved to 2.7 um, so that
three straps of each rail cross every macro.

The output buffers also cured a fault of the first timing view: cnt_last was driven
by an inverter with two loads inside the block, and its late clock-to-output arc read
667 ps where the partition's own timing gave 487 ps. The top read 833 ps through it
and missed by 48 ps. With a buffer at the port the arc reads 423 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - etb_hist-signoff-1
     - etb_hist-signoff-2
   * - IR drop VDD / VSS
     - 0.536 / 0.566 %
     - 0.316 / 0.321 %
   * - Ports without a buffer
     - 17
     - 0
   * - Setup slack, SS
     - 16.6 ps
     - 26.6 ps
   * - Hold slack, FF
     - 13.9 ps
     - 13.7 ps
   * - Cell area
     - 1,074 um2
     - 1,081 um2
