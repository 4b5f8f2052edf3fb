The metal-only stage of releases 1.5 and 2.2 (run failvec-stage-1)
==================================================================

make failvec-layouts runs failvec/fail_hold.tcl on the final top database of each die that
ships, release 1.4's build/etb_metal/10_metal and release 2.1's
build/etb_1400_lp/8_recover (both rebuilt by make from committed files, with GDS and DEF
SHA-256 equal to the released ones: etb_metal GDS 11cabc4b4f455a73, 10_metal.def
38b229455fd63734, etb_1400_lp GDS a0d2ed5d99a68f14, 8_recover.def 5afa7b3a8b0aff74), and
writes build/etb_failvec/11_failvec and build/etb_1400_failvec/9_failvec with their GDS.
Each stage takes 15 to 20 seconds on 8 threads.

Cause and change
----------------

In both dies the next state of each of the 40 fail registers is an AO32 of the load enable,
the new value, rst_logic_n and the held value, so a low rst_logic_n clears them at the
engine clock's next edge. The load enable is CHECK or rst_logic_n low, computed by one gate
whose output reaches an A input of every AO32 through repair buffers and pairs of
inverters. The stage finds that gate from rst_logic_n's inverted output, checks that it
reaches all 40, and makes the enable CHECK and rst_logic_n. The AO32s keep their
rst_logic_n input, which is then high whenever the enable is, so each fail register loads
at CHECK outside reset and holds otherwise, as the patched RTL does.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Die
     - Enable gate
     - Change
   * - release 1.5
     - remap6233, AO21x1 (A1 state[0], A2 state[1] and not state[2], B rst_logic_n low)
     - B tied low by spare_etb_09_tielo0; A1 through spare_etb_09_and0 with rst_logic_n
       from spare_etb_09_inv0; the group lies 6.43 um from the gate
   * - release 2.2
     - remap6711, OR2x2 (A the CHECK decode, B rst_logic_n low)
     - spare_etb_17_and0 drives the enable's net from the CHECK decode and rst_logic_n
       (spare_etb_17_inv0); the OR2 keeps its inputs and has its output open; 3.94 um

The placer's spares on release 2.1's die are marked don't-touch against repair, and the
stage lifts the mark for each reconnection and sets it again. A first form of the stage
looked for the enable through buffers only and stopped on release 1.4's die, where an
inverter pair of the repair tool stands between the gate and 23 of the 40 AO32s.

Routing
-------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Die
     - Nets touched
     - Router
   * - release 1.5
     - 5: two new (failvec_check_term, failvec_rst_logic), three routed anew after losing a
       pin (_04373_, net357, spare_etb_09_tie0)
     - 32,451 nets held as 767,097 shapes, no violation after its first pass, none in the
       held-wire check
   * - release 2.2
     - 5: one new (failvec_rst_logic), two routed anew (the enable's net2127,
       spare_etb_17_tie1), two released nets that only gained a pin and kept all their
       shapes (_04375_ 68, _06649_ 102, two via patches dropped)
     - 32,326 nets held as 859,532 shapes, no violation, none in the held-wire check

Masks (make failvec-masks, 48 layers compared): release 1.5 changes M2 to M7 and V1 to V6,
release 2.2 M2 to M5 and V1 to V4, and no base layer differs, M1 and V0 included. The top's
LEF written from each new database is byte-identical to the released one (make
check-pins-failvec: 1,530 pins equal in outline, edge, layer and every shape).

Timing in the flow's timer
--------------------------

The stage reports paths into the 40 fail registers at the slow corner after extraction.

.. code-block:: text

   release 1.5  u_bist.state[0] -> u_bist.fail_hist[31]/D   102.93 ps (through the AND2)
                u_bist.rst_logic_n -> u_bist.fail_top[1]/D    95.91 ps
   release 2.2  u_bist.state[1] -> u_bist.fail_hist[23]/D     7.83 ps (through the AND2)
                u_bist.rst_logic_n -> u_bist.fail_top[7]/D    75.68 ps

On release 2.2 the AND2 (RVT, as every spare) takes the place of an SLVT OR2 on the CHECK
decode's path, and the path becomes the die's flat limiter at SS: 7.8 ps against release
2.1's 9.8 ps (run own-checks-failvec-1). Sign-off's worst top setup stays +11.6 ps on the
scan_in[32] port path (run etb_1400_failvec-signoff-1). A faster cell would change the base
layers, which a metal-only change may not.

Not done
--------

No other form of the change was laid out. The flow's timer reads -100.8 ps of hold TNS
at the fast corner on release 1.5's row-bus stages, against -99.9 ps on release 1.4's
database before the stage, where sign-off passes hold (runs etb_metal-signoff-1 and
etb_failvec-signoff-1). That difference between the two timers was not traced.
