CI with releases 1.5 and 2.2 (run ci-failvec-1)
===============================================

.ci/run ran make ci in a clean clone of commit d41ca02 with an empty HOME and PATH as its
only other variable (``env -i PATH=$PATH HOME=$(mktemp -d) .ci/run``), with no other run
on the machine, and passed (exit 0) in 33 min 0 s. An earlier run on commit cfd5043, with
the same content and beside seeded drc runs and the project's checks, passed in 38 min
39 s.

Releases 1.5 and 2.2 add to CI their design descriptions against their generator with a
stale case, the bench's twelve runs and the fail-vector test on both dies' patched RTL at
0.833, 0.769 and 0.714 ns with the watch bound, and the three runs on the RTL without the
mend, which must fail. In the same clone these targets took 45 s when run again alone. The
rest of CI is release 2.1's, which took 22 min 43 s in run ci-lp-1 beside layout sessions;
why it now takes about ten minutes more was not traced, since the time of each part was
not taken. Of the log's 67 PASS lines and one FAIL line, the FAIL is the inner verdict of
the case reset_length_short, whose PASS line stands above it.

::

   PASS designs/etb_1400_failvec.json is designs/etb_1400_lp.json with the copies of rtl/etb_apb.sv rtl/etb.sv rtl/etb_reset.sv tb/etb_tb.sv rtl/etb_hist_lane.sv rtl/etb_bist.sv
   PASS case failvec_design: FAIL build/checks_failvec/cases/etb_failvec.json differs from designs/etb_metal.json with the copies: run make failvec-designs
   bist_reset_lp_0714: BENCH PASS
   PASS case bench_fail_vectors_reset: BENCH ERROR at 84388.300 ns (clk 101306): core reset 1 by CTRL = 0x3: BIST_FAIL_HIST 00000000 loaded at apb_clk edge 1 after the reset's leaves fell, 00200000 expected while BIST_ACK still stands
   ci rc 0 1980 s
