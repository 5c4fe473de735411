top-5: top supply drop
======================

With the bench passing on the RTL, the sign-off run on the top of top-4, placed on the bank-5
abstract, computed the power and the static drop at the bump sites of the first plan (69.12 um
grid). Every other check passed up to the DRC, which was stopped to save the time of the rerun.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.6597 % (at most 2), 39.6 mV at u_bank0 (105.408, 292.863)
         fail drop/VSS: 5.6337 % (at most 2), 39.4 mV at u_bank2 (105.408, 69.633)

Cause. The top's standard cells saw at most 10.3 mV; the drop sat at the partitions. Each
partition's supply enters through its M6 straps, 0.288 um wide, which its own analysis feeds along
their whole length. The top's M7 straps crossed them only every 21.6 um, so up to 10.8 um of
M6 carried 1.3 to 2.6 mA a segment into the worst node, about 25 mV of the 39.6.

Fix. The M7 straps now stand every 5.4 um, which takes 20% of M7, on which the top's signals use
52 mm of wire. The bump sites moved to a 43.2 um grid (five mesh pitches), with the VSS grid offset
by 4.32 um in x and 21.6 um in y so that no two pads meet; the integration notes and the feeds of
the sign-off configuration follow. The sign-off's own solver script, run on each step's layout,
gave the drops below.

.. list-table::
   :header-rows: 1

   * - step
     - VDD
     - VSS
   * - M7 every 21.6 um, sites every 69.12 um
     - 5.66%
     - 5.63%
   * - M7 every 21.6 um, sites every 43.2 um
     - 4.48%
     -
   * - M7 every 5.4 um, sites every 69.12 um
     - 2.86%
     -
   * - M7 every 5.4 um, sites every 43.2 um, VSS offset by half a pitch in x and y
     - 1.61%
     - 2.29%
   * - the same, VSS offset by 4.32 um in x and 21.6 um in y
     -
     - 1.83%

The denser M7 moved the placement, and the path from the AXI clock's SYNC_VALUE register to the
sequencer's lead_ok register missed by 8 ps: it runs between the two clock trees, which share no
cell, so the derates on about 470 ps of each count in full. Repair now aims 30 ps past zero at
the top, and the top meets setup with 29 ps to spare by the router's extraction.
