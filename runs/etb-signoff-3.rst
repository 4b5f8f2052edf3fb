etb, third whole sign-off (run etb-signoff-3)
=============================================

With the scan controls' nets repaired with their case analysis lifted, the repair at
global route found 114 slew misses instead of 237, the global-route slack rose from
-195 ps to -148 ps, and the ECO on extracted wires ended at -22 ps in the flow's own
timing. The reset bypass got its four buffers in front of both mux inputs that rst_n
reaches, and hold in shift mode passed.

::

   FAIL  electrical   fail slew/func/SS: 7 pins over; worst _31382_/A 0.3363 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
                      setup/func/SS: -0.036612 ns, tbl_ready to u_builder.u_tblout.tbl_data[31]$_DFFE_PP_/D;
                      135 of 9875 endpoints miss, by 1.115 ns in all
   FAIL  clocks       fail slew/func/TT: 67.91 ps (at most 60), u_builder.u_canon.walk_symbol[1]$_DFFE_PP_/CLK
                      fail port_skew/func/SS/clk: 0.083761 ns (at most 0.04165),
                      u_builder.u_tblout.tbl_last$_DFFE_PP_/CLK at 0.5994, mean 0.5157; 269 of 1238 port registers over
   OPEN  ir           drop/VDD 4.4149 %, drop/VSS 4.6221 % (at most 2)
   FAIL  record       setup_slack_ns -0.036612, recorded as -0.13909 (and three more figures moved)
   SIGNOFF FAIL etb (not signed off): 25 passed; failed: clocks, electrical, record; open: ir, slack

The seven slews just over the limit are on long data nets after extraction, which no
repair had seen, so the top's ECO now repairs slews on the extracted wires before it
repairs timing. The record failed because the layout had moved the main figures, and
is renewed by the next whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - etb-signoff-2
     - etb-signoff-3
   * - Setup slack, func, SS
     - -139.1 ps (449 ends, -19.8 ns)
     - -36.6 ps (135 ends, -1.1 ns)
   * - Hold slack (worst of all modes)
     - -22.5 ps
     - +3.2 ps
   * - Pins over the slew limit, SS
     - 50
     - 7
   * - Port skew, SS
     - 109.2 ps
     - 83.8 ps
   * - Cell area
     - 4,345 um2
     - 4,117 um2
