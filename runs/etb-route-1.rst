etb, global routing and the router's crosstalk repair (runs etb-route-1 and -2)
================================================================================

After the clock tree the top met setup within 7 ps. At global route its repair of
slews and loads added tens of thousands of buffers and filled the core past 100%:

::

   [WARNING RSZ-9906] ... Utilization greater than 100%, impossible to legalize: 39046 sites short.
   [INFO RSZ-0037] Found 14633 long wires.
   [INFO RSZ-9972] Found 8545 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 64255 buffers in 46210 nets.
   final | ... | -1893.300 | -941740.8 | 3019 | u_builder.u_tans.result_states[11]

Only 237 pins broke a slew limit. The rest of the buffering is the router's own cure
of nets that neighbouring wires could slow down, which it applies to every net into or
over a hardened block. No limit of the specification asks for it, so the top's tool
settings (kept with the tools) turn those cures off. The run was stopped before
detailed routing. With the cures off, the same repair inserted 348 buffers.

The first detailed route then left 82 spacing markers between the VDD and VSS straps
of M8 and M9, which pdngen had already warned about: straps of 296 um need 1.0 um of
spacing, and the grid had 0.5 um. The spacing is now 1.0 um on both layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - etb-route-1
     - etb-route-2
   * - Buffers inserted by the repair at global route
     - 64,255
     - 348
   * - Cell area change at that repair
     - +20.5 %
     - +0.1 %
   * - WNS at global route after repair (SS)
     - -1,893 ps
     - -104.9 ps
   * - Router markers after detailed route
     - not reached
     - 82, all M8/M9 supply spacing (0 after the fix)
