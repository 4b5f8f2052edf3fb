The project's checks on releases 1.5 and 2.2 (run own-checks-failvec-1)
=======================================================================

make own-checks-failvec (release 1.5's top with release 1.3's partition, at 1.2 and 1.3 GHz)
and make own-checks-failvec-lp (release 2.2's top with release 2.1's partition, at 1.4 GHz)
on the layouts of run failvec-stage-1 and the sign-off runs of run failvec-signoff-1, with
each die's patched RTL and testbench. Release 1.5's checks took 11 minutes and release
2.2's 7, beside other runs. The stated-draw drop of release 1.5 at 1.3 GHz failed in a first
make of own-checks-failvec that ran before etb_failvec_1300's sign-off run had written its
power report; the make was run again after it, and the figures below are that run's.

Release 2.2 passes every check. Release 1.5 passes every check but the top's spacing rule,
which release 1.4 already missed (signoff/pending, spare_spacing_etb).

.. code-block:: text

   PASS xprop rtl: no unknown control output in 627 core and 49 apb cycles after reset
   PASS xprop netlist: no unknown control output in 627 core and 49 apb cycles after reset
   PASS bist gates 1200: all 40 macros pass at clk 0.833 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS bist gates 1300: all 40 macros pass at clk 0.769 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS bist gates 1400: all 40 macros pass at clk 0.714 ns, and a stuck fault in each of macros 0 to 39 fails that macro alone
   PASS flat timing 1400 SS func: clk 714 ps, setup worst 7.8 ps, hold worst 35.5 ps
   FAIL spare spacing etb: 229 registers farther than 20.0 um from a whole group (37 of them in the north strip, where no group may sit), worst 133.542 um at u_builder.g_stage[1].u_stage.write_addr[0]$_DFFE_PP_
   PASS spare spacing etb: 4562 functional registers within 20.0 um of one of 40 whole groups, worst 19.224 um at u_builder.g_stage[1].u_stage.write_data[2]$_DFFE_PP_

The fail vectors have no reset, so they power up unknown. The four-state simulation reads
both fail registers after both resets, and the APB unit's acknowledge keeps the unknown
bits off apb_prdata on the RTL and on the final netlists. Sign-off's gate-level runs start
from three random draws and from ones, and pass.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Release 1.4 / 1.5
     - Release 2.1 / 2.2
     - Note
   * - scan, flops in 40 chains at the top
     - 8,106 / 8,106
     - 8,106 / 8,106
     - the AND2 and inverter are gates
   * - flat setup, SS (1.2 GHz, 1.3 GHz, 1.4 GHz)
     - 43.3, 4.6 / 43.3, 4.6 ps
     - 9.8 / 7.8 ps
     - 2.2's limiter is u_bist.state[1] through the spare AND2 into u_bist.fail_hist[23]
   * - flat hold, SS and FF, func
     - 32.0, 12.4 / 32.0, 12.4 ps
     - 35.5, 11.7 / 35.5, 11.7 ps
     -
   * - flat hold, FF, shift
     - 2.2 / 2.2 ps
     - 8.4 / 8.4 ps
     - apb_rst_n to u_apb.rst_logic_n on both dies
   * - SLVT share
     - 10.2% / 10.2%
     - 14.5% / 14.5%
     - of 67,253 and 66,226 cells
   * - power, full load, TT
     - 34.196 mW at 1.2 GHz, 37.033 at 1.3 GHz (1.5)
     - 32.258 / 32.258 mW
     - idle 4.1% and 5.0%, one partition 22.3% and 21.8%
   * - stated-draw drop at 1.25 times full load
     - 1.770%, 1.918% (1.5)
     - 1.968% (2.2)
     - limit 3%
   * - spacing rule at the top
     - 204 / 229 registers beyond 20 um
     - worst 19.224 / 19.224 um
     - 1.5 uses group 09, 2.2 group 17
   * - pins against the released abstract
     - 1,530 equal
     - 1,530 equal
     - the LEFs are byte-identical

Release 1.4's and 2.1's figures are those of runs own-checks-metal-1 and own-checks-lp-1.
On release 1.5 the 229 are 37 registers in the north strip and 192 in the band, worst 36.88
um as in release 1.4; the 25 more than release 1.4 lie where spare_etb_09 was their nearest
whole group. Release 2.2's top keeps 40 of its 41 groups whole, and its worst register
is release 2.1's.

Not run: the flat comparison endpoint by endpoint against the releases that they mend,
which releases 1.2 to 1.4 had; the flat check's worst paths and the sign-off figures are
compared above instead.
