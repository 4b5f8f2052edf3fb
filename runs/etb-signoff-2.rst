etb, second whole sign-off (run etb-signoff-2)
==============================================

With the ``[[allow]]`` and ``[[crossing]]`` entries of run etb-signoff-1 in place,
structure and crossings passed. Run etb-signoff-2 was taken with ``--record`` and
wrote the top's rows of runs/signoff.csv. Two of its fixes had not taken hold:

::

   FAIL  electrical   fail slew/func/SS: 50 pins over; worst rebuffer253/A 0.5177 ns (at most 0.32),
                        u_hist1/scan_mode 0.4973 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.13909 ns, tbl_ready to u_builder.u_tblout.full[1]$_DFFE_PP_/D
                      fail hold/shift/FF: -0.022512 ns, rst_n to u_reset.core_stage_n$_DFF_P_/D
   FAIL  clocks       fail port_skew/func/SS/clk: 0.10919 ns (at most 0.04165); 41 of 1238 port registers over
   FAIL  ir           4.42 % and 4.62 %, as in etb-signoff-1
   SIGNOFF FAIL etb (not signed off): 25 passed; failed: ir, slack, clocks, electrical

The router's own option for buffering nets under case analysis acts only on the
nets of ports, and placement had already put a buffer behind scan_en and scan_mode,
so the nets that cross the die stayed as they were. The repair of slews and loads now
runs with the case analysis of the scan controls lifted, at placement and at global
route, and the constraints are read again after it. The option was dropped.

A trial that repaired hold with the shift constraints as well padded 3,440 scan hops
at global route and left setup at -964 ps, because that session saw misses that
sign-off does not see. The ECO instead puts four buffers in front of the reset
bypass. In this run they stood in front of one of the mux's two inputs from rst_n
(A3), while the path runs through the other (A2), so hold did not change. The ECO now
buffers every input of that mux that rst_n reaches.

.. list-table::
   :header-rows: 1

   * - Figure
     - etb-signoff-1
     - etb-signoff-2
   * - Setup slack, func, SS
     - -140.0 ps
     - -139.1 ps
   * - Hold slack, shift, FF
     - -22.5 ps
     - -22.5 ps
   * - Pins over the slew limit, SS
     - 46
     - 50
   * - Checks failed
     - 7
     - 4
