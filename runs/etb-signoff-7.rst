etb, whole sign-off on the new grid (runs etb-signoff-6 and -7)
================================================================

The top was rebuilt from synthesis on the grid of run etb-grid-1 and the partition of
run etb_hist-signoff-6, with the ECO's new clock balancing. Run etb-signoff-6 passed
every check but the record, whose figures had moved; run etb-signoff-7 was the same
layout with ``--record``. The drop check passes under the sign-off command's own model,
so the two pending rows that named that check are gone.

::

   SIGNOFF PASS etb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir      drop/VDD 1.8624 % (at most 2), 13 mV at clkbuf_leaf_16__05081_ (193.05, 52.65)
                 drop/VSS 1.7634 % (at most 2), 12.3 mV at load_slew8615 (120.609, 50.76)
   PASS  slack   setup/func/SS 0.013965 ns, u_builder.u_pmerge.state[0]$_DFFE_PP_/QN to
                 u_builder.g_stage[1].u_stage.u_ram.u_macro/ce_in
                 hold/func/FF 0.007919 ns, row_in_data[59] to u_rowbus.stage_data[59]$_DFF_P_/D
   PASS  clocks  port_skew/func/SS/clk 0.032877 ns (at most 0.04165), 0 of 1239 port registers over
                 slew/func/TT 57.919 ps (at most 60), u_rowbus.stage_data[36]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - etb-signoff-5, first grid
     - etb-signoff-7
   * - drop, VDD and VSS
     - 4.41% and 4.62%, at the partitions' middle row
     - 1.86% and 1.76%, in the band under the partitions
   * - setup, func, SS
     - +7.1 ps
     - +14.0 ps
   * - hold, func, FF
     - +13.0 ps
     - +7.9 ps
   * - port skew, func, SS
     - 28.9 ps
     - 32.9 ps
   * - clock-pin slew, TT
     - 41.9 ps
     - 57.9 ps
   * - cells at synthesis
     - 19,208
     - 19,130
   * - cell area
     - 3,914 um2
     - 4,042 um2
   * - signal wire
     - 518,023 um
     - 497,089 um
   * - power at TT, sign-off's model
     - 247.4 mW
     - 247.6 mW

Cause and fix
-------------

The grid's cause and design are in run etb-grid-1. Rebuilt under it, the tree came out
differently, and once extracted the row bus's first stage stood 70 to 120 ps after the
mean arrival, which the old ECO only reported. A late branch is now hung from an earlier
net of the tree and loses the hold buffers that its lateness had asked for (1,807 here,
in front of 715 registers); early leaves get delay buffers; clock nets longer than
80 um get buffers (7 nets, 16 buffers, the nets that run from the band to the north
strip through the channels) and clock buffers that drive more than 72 ps at SS go up a
size. Each step is routed and extracted before the next is judged, so port skew holds
by the ECO's own balancing. A last hold round after the final extraction took the one
scan-input hold miss, 16.8 ps, that showed only there.

Two trials were dropped on the way: leaf clusters of at most 20 um
(-sink_clustering_max_diameter) made the row bus's first stage up to 120 ps late again,
as in run etb-signoff-5's trials, and balancing the branches at the clock stage on a
global route's estimate moved gates that extraction then found late by 50 to 90 ps.

Not checked
-----------

Both runs were made from a separate checkout of the commit with build/ shared, since the
working tree then held testbench changes that were not yet committed; the testbench of
that commit ran. The margins are small: clock-pin slew 2.1 ps under its limit at TT, port
skew 8.8 ps, hold 7.5 ps at SS and the drop 0.14% under 2.0%.
