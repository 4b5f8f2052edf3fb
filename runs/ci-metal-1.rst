CI with release 1.4 (run ci-metal-1)
====================================

.ci/run ran make ci in clean clones with an empty HOME three times. Every run passed
(exit 0). The last, at the content that lands, took 19 min 31 s alone.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Commit
     - Time
     - Conditions and content
   * - 61d74c2
     - 29 min 42 s
     - beside the clean-checkout run of run clean-signoff-6, which used the rest of the
       machine; function checks of seven configurations
   * - 9a7a1ef
     - 27 min 42 s
     - alone on the machine; the same content
   * - fa98a6c
     - 19 min 31 s
     - alone; release 1.1's bench at 1.3 GHz and release 1.2's at both grades left to make
       signoff

In the second run the function checks took, one after another: the partition's bench with
coverage and mutants 5.5 min, release 1.1's bench 2.0 min at 1.2 GHz and 2.0 min at 1.3 GHz,
release 1.2's 3.0 and 3.1 min, release 1.4's with coverage 5.2 min and at 1.3 GHz about 5
min. Release 1.4's bench is the longest of the top's, since its reset runs grew (reset_core
from 30 to 49 us of simulated time, reset_apb from 18 to 29 us). The three benches that
left CI still run whole in make signoff (run clean-signoff-6), and release 1.4's patched
copies hold release 1.2's patch, which CI applies.
