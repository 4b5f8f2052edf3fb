Project checks with BIST on the final netlists (run own-checks-3)
=================================================================

make own-checks ran at commit aef0581 on the release's layouts, after runs
etb_hist-signoff-7 and etb-signoff-8. Every check passed with the figures of run
own-checks-2, and the new BIST check passed:

::

   PASS bist gates: all 40 macros pass, and a stuck fault in each of macros 0 to 39 fails that macro alone

BIST through APB takes 3,267 clk cycles from bist_run at the partitions to the top's last
march access, and software sees BIST_ACK 3,309 to 3,310 cycles after its CTRL write. The
simulation has no cell delays, like the other gate-level checks.
