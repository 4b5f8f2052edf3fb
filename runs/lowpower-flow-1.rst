Release 2.1's first full pass (runs lowpower-place-1 to lowpower-place-6, lowpower-route-1, lowpower-route-2)
===========================================================================================================

Both levels laid out anew at 0.714 ns in release 2.0's floorplan, with the lane patch and
the gates that synthesis infers, each trial judged after the clock tree before it went
further. Slacks are the flow's own, SS setup and FF hold, after the stage named.

Gate sizes and the partition's tree
-----------------------------------

The first partition (lowpower-place-1) met setup after the tree by -25.7 ps and after its
ECO stage by -8.1 ps, on the enable of the partition gate from rst_n::

   [INFO LPN-0116] The worst path runs from rst_n to u_partition_gate.u_icg/ENA, with slack -8.09
   [INFO CTS-0901]  Latency 313.5 - 332.8 ps, skew 19.3 ps, largest slew at a register 44.8 ps

rst_n's budget counts from the mean clock arrival, and the partition gate sits at the root,
so every picosecond that the registers' clocks come later is lost on that path. The gates
of 16 forwarding registers had been sized for the 60 ps limit at TT (ICGx2), and the tree
builder, which aims its leaves at 37.5 ps (LPN-0154), put a BUFx12 behind each of them:
38 ps more on their branch, and on every branch balanced against it. Sized at the tree's
own aim (ICGx3 for 16 registers), the gates drive their banks directly (lowpower-place-4):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition
     - Release 2.0
     - First gates
     - Gates at the tree's aim
   * - clock buffers
     - 141
     - 142
     - 134
   * - latency at SS
     - 294 to 304 ps
     - 314 to 333 ps
     - 283 to 307 ps
   * - setup after the tree / ECO
     - +1.3 / +10.2 ps
     - -25.7 / -8.1 ps
     - +2.7 / +12.5 ps
   * - hold at FF after the ECO
     - +11.4 ps
     - +11.8 ps
     - +10.6 ps

Three other forms of the partition's tree were tried on the way and undone, since the
table puts 16% of full load in it (lowpower-place-2, -3, -5): leaves aimed at 60 ps made
218 buffers, trees on clk and the RTL's gates alone left slews of 113 to 161 ps behind the
inferred gates and setup -154 ps, and a tree without BUFx12 made 235 buffers. The tree stays
release 2.0's. Banks with their enable high in nearly every cycle, and the port registers,
keep their multiplexers (lowpower/gating_ports_etb_hist.txt and the list that make
gate-enables-lp writes).

The top's gates
---------------

With gates on 103 banks, the top drew 14.592 mW after the tree against 14.277 mW for
release 2.0, and 14.337 mW with none (lowpower-place-6). Its banks sit behind the RTL's unit
gates, which already stop most of their clocks, and 103 gates cost about 0.36 mW. The top
takes no inferred gate.

The top's ECO stage
-------------------

Release 2.0's ECO stage first buffers every clock net longer than 80 um. On release 2.1's
top it put seven buffers into the trunk, where no pin was over the 72 ps slew limit at SS,
and a BUFx3 among them delayed the builder's launching branch by 68 ps. Setup fell from
-14.1 ps after extraction to -89 ps before the ECO's repair and -51.1 ps after it
(lowpower-route-1)::

   u_builder.u_pmerge.leaf_head0[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1179.70 1230.77  -51.07 (VIOLATED)
   0 |  0 |  0 |  0 | 0 | 0 | +0.0% |  -89.041 | -5626.6 | 350 | u_builder.u_sort_gate.u_icg/ENA

Release 2.1's ECO (lowpower/etb/eco.tcl) keeps only the repair's buffers on the two nets
whose pins were over the limit (clknet_0_clk and clknet_0__05084_, 101.6 ps), two of nine.
The mean clock arrival of the port registers came to 519.5 ps against 580.2 ps, no port
branch needed moving, and the top ended at +9.8 ps setup and +12.1 ps hold
(lowpower-route-2).

The row bus on M6 and M7
------------------------

All 6,168 nets of the row bus's data bits, from the ports through both stages and their
buffers, were held to M6 and M7 with the router's layer setting (lowpower-route-3). Global
routing left an overflow of 30,253 and detailed routing stopped with 97,413 violations::

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 30253.
   [INFO DRT-9984] Why: 32004 nets met in far more places than rounds can part.
   Error: 5_route.tcl, 33 detailed routing left 97413 violations

The band's M6 already carries the builder's wires and the grid's straps, and the 513 bits
need more tracks than it has left where they cross the list and table macros. The setting
was taken out; the row bus routes as in release 2.0.

After the first full pass
-------------------------

``make own-checks-lp`` on commit daeb5a9: full load 32.854 mW (limit 37.0), idle 1.634 mW,
one partition 7.051 mW, flat setup +5.7 ps at SS and hold +11.7 ps at FF (shift +8.4 ps),
SLVT 17.0%, scan, four-state runs, BIST on the netlists with a fault in each macro, the
spacing rule (16.42 and 19.22 um), the north strip and every pin passed. The stated-draw
drop needs sign-off's runs, which had not run.
