The fail-vector test before and after the mend (run failvec-bench-1)
====================================================================

make sim-failvec and make sim-cases-failvec in the simulator, on copies of release 1.4's and
release 2.1's patched RTL and testbench with failvec/etb_tb.patch, and with
failvec/etb_bist.patch for the mended copies (build/etb_failvec, build/etb_1400_failvec).
Every run takes 1 to 3 s.

The defect, as the bench sees it
--------------------------------

On the RTL without the mend the new test fails at 0.833, 0.769 and 0.714 ns. The first
errors at 0.833 ns:

.. code-block:: text

   BENCH ERROR at 3100.009 ns (clk 3722): fail vectors changed from 00000000 01 to 00000000 00
     while the APB unit's synchronized BIST_ACK was high
   BENCH ERROR at 6628.300 ns (clk 7957): core reset 0 by CTRL = 0x3: STATUS 00000001 loaded at
     apb_clk edge 1 after the reset's leaves fell, BIST_ACK set without BIST_FAIL while the
     staging macro 0 fails
   BENCH ERROR at 23098.300 ns: core reset 3 by rst_n, 3.100 ns after an apb_clk edge:
     BIST_FAIL_HIST 00000000 loaded at apb_clk edge 1 after the reset's leaves fell, 00200000
     expected while BIST_ACK still stands

The watch fires in every round, one clk edge after bist_ack falls and before a register read
goes wrong. The bist run as sign-off runs it, without the watch, fails on the unmended RTL
too:

.. code-block:: text

   BENCH ERROR at 84388.300 ns (clk 101306): core reset 1 by CTRL = 0x3: BIST_FAIL_HIST 00000000
     loaded at apb_clk edge 1 after the reset's leaves fell, 00200000 expected while BIST_ACK
     still stands

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case (make sim-cases-failvec)
     - Period
     - Result
   * - bist_reset, release 1.4's RTL with the watch
     - 0.833 ns
     - fails as required: BIST_ACK set without BIST_FAIL
   * - bist, release 1.4's RTL as sign-off runs it
     - 0.833 ns
     - fails as required: 00200000 expected while BIST_ACK still stands
   * - bist_reset, release 2.1's RTL with the watch
     - 0.714 ns
     - fails as required: BIST_ACK set without BIST_FAIL

With the mend
-------------

All 39 runs pass: the twelve runs of the bench and bist_reset on release 1.5's RTL at 0.833
and 0.769 ns and on release 2.2's at 0.714 ns, each with the watch bound. In bist_reset the
reads that landed at apb_clk edge 1 or 2 after the leaves fell, while a macro that they
report failed, were 2, 2 and 2 by rst_n and 2, 1 and 1 by CTRL = 0x3 (STATUS,
BIST_FAIL_HIST, BIST_FAIL_TOP) at every period, and the fail vectors changed 8 times, each
while ack_sync was low.

Not run
-------

The test was not run on the final netlists in this record; sign-off's gatesim runs the
bench's twelve runs, the bist run with its two rounds among them, on each final netlist
(runs etb_failvec-signoff-1, etb_failvec_1300-signoff-1, etb_1400_failvec-signoff-1). The
simulators draw no metastability, so a fail register loaded at the very edge at which a
vector changes is not exercised; with the mend no vector changes while ack_sync is high.
