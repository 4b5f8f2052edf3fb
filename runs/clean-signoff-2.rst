Both levels from a clean checkout (run clean-signoff-2)
========================================================

make signoff ran in a fresh clone of commit 722bac1 with an empty build/, on 8 threads.
It rebuilt both levels from their RTL to GDS, ran both whole sign-off runs and then make
own-checks, in 25 minutes 51 seconds. Both levels signed off, the recorded figures
matched runs/signoff.csv, and the final DEF of each level was byte for byte the one of
runs etb_hist-signoff-6 and etb-signoff-7.

::

   SIGNOFF PASS etb_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS etb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing SS func: setup worst 5.3 ps, hold worst 8.8 ps
   PASS view timing: the partition's views are within 3 ps of flat timing or pessimistic at every port, in 6 corner and mode pairs
   PASS power: workload 33.091 mW, idle 4.1% (limit 15%), one_partition 22.7% (limit 40%)
   PASS ir stated: worst rail 1.921% summed at 1.25 times full load with the stated macro draws, limit 3%
   PASS partition fit top: 4 partitions, widest channel 6.048 um, limit 12 um

Every project check passed with the figures of run own-checks-2. The testbench of that
commit ran, which has no macro fault injection.
