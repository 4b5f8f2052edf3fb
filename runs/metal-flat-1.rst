Flat timing of release 1.4 against release 1.3 (run metal-flat-1)
=================================================================

make check-flat-compare-metal timed release 1.3 (top build/etb_spare/9_spare) and release
1.4 (build/etb_metal/10_metal), each with release 1.3's partition
(build/etb_hist_spare/8_spare), flat at SS, FF and TT, in the functional mode at both grades
and in the shift mode, and compared them endpoint by endpoint with release 1.2's rule: a
loss over 5 ps counts where less than 50 ps are left. The new flops and the released
registers whose next state or scan input the change patches may move by any amount. It ran
before the whole sign-off runs, and again inside make own-checks-metal (run
own-checks-metal-1) with the same figures. All nine comparisons pass. Every released
endpoint is present in both (21,894 setup and 21,890 hold), the new flops' inputs are the
only new endpoints, and none is negative.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Case
     - Setup worst, 1.3 to 1.4
     - Hold worst, 1.3 to 1.4
     - Largest loss
   * - SS func, 0.833 ns
     - +43.3 to +43.3 ps
     - +32.0 to +32.0 ps
     - 155.7 ps at u_apb.bist_req/D, 5.4 ns left
   * - SS func, 0.769 ns
     - +5.3 to +4.6 ps
     - +32.0 to +32.0 ps
     - the same
   * - SS shift
     - +5,278.2 to +5,272.0 ps
     - +26.6 to +21.9 ps
     - the same; hold 4.7 ps at u_apb.rst_logic_n/D
   * - FF func, both grades
     - +204.1 to +204.1 ps (0.833 ns), +172.1 to +172.1 ps
     - +11.6 to +12.4 ps
     - 68.8 ps at u_apb.bist_req/D
   * - FF shift
     - +5,649.7 to +5,644.4 ps
     - +7.9 to +5.2 ps
     - hold 2.7 ps at u_apb.rst_logic_n/D
   * - TT func, both grades
     - +149.9 to +149.9 ps, +117.9 to +117.9 ps
     - +21.2 to +21.2 ps
     - 97.6 ps at u_apb.bist_req/D
   * - TT shift
     - +5,520.4 to +5,516.8 ps
     - +13.6 to +10.1 ps
     - hold 3.4 ps at u_apb.rst_logic_n/D

What moved
----------

The large setup losses are on apb_clk paths with nanoseconds left. The released write strobe
and its complement, which feed BIST_REQ's next state, now also drive spare_etb_14_ao0 at
171 um, about 27 um east of the APB unit's registers, so bist_req/D loses up to 156 ps of
its 5.6 ns. apb_pready, the input of BIST_REQ's synchronizer, whose source net was routed
anew for the chain, and u_reset.u_apb_sync.q's scan input lose up to 75 ps.

The 1.3 GHz limiter, u_builder.u_tans item_length[0][3], lost 0.7 ps of setup. The path
touches no net of the change, but its cells stand at 167 to 174 um, 4 to 6.5 um up, beside
spare_etb_14 and the new wires of CORE_RST's next state. A full path report of that endpoint
in the same flat session at SS and 0.769 ns, made for each layout with the same reference
registers, gives the same clock path within 0.03 ps and a data path 0.67 ps longer, spread
over the stages: arrive_index[2]'s QN +0.14 ps, the first full adder +0.18 and +0.13 ps,
and a few hundredths elsewhere. The extracted capacitance of those nets grew with the new
wires beside them, for example _16261_ from 0.393 to 0.418 fF and net1894 from 8.155 to
8.177 fF. The loss is coupling to the new wires, which the extraction of the whole layout
picks up.

In the shift mode the hold from apb_rst_n into u_apb.rst_logic_n lost 2.7 to 4.7 ps. That
register sits on clknet_leaf_2_apb_clk, which gained the 21 um branch to the CORE_RST flop.
A path report at FF in the same flat session shows the leaf buffer 1.8 ps slower with the
branch's load, and a slower edge at the register's clock pin, which raises its hold time
from 3.4 to 7.2 ps. The port budget's reference register, u_apb.core_reset_seen, stands
nearer the branch, and its clock, which the input's arrival follows, comes 4.3 ps later.
Required time rose 7.0 ps and arrival 4.3 ps, so 2.7 ps of the 7.9 ps are lost. Sign-off
reads the same endpoint +9.4 ps at FF (run metal-signoff-1).

What failed first
-----------------

The first form of the comparison, run on the stage's layout before the input buffer of
apb_pwdata[1] was added, let each layout choose its own reference register for the port
budgets, as sign-off does. The new leaf branches moved the register nearest the mean
arrival (clk: u_rowbus.row_out_data[325] to u_builder.g_stage[0] write_data[10] at FF;
apb_clk: u_apb.core_reset_seen to u_apb.apb_prdata[1]), so every port endpoint of a clock
moved with no path changed: 43 row_out_data endpoints lost 18 to 26 ps of hold at FF with
less than 50 ps left, and apb_rst_n's two endpoints lost up to 8.5 ps. Seven of the nine
comparisons failed. make check-flat-compare-metal now gives release 1.4 release 1.3's
reference registers (FLAT_PINNED_REFERENCES); each run still writes the register that it
would have chosen. The layout's own port budgets are judged by sign-off, where they pass.
