top-1: first top layout
=======================

The top was placed on the abstract of bank-1, with the partition's scan ports at the same 400 ps
budget as its data ports. It missed by 106 ps.

.. code-block:: text

   worst slack max -105.9
   tns max -988.7
   u_bank1/scan_en (kvsu_bank)           510.8  616.7 -105.9 (VIOLATED)
   scan_out[8] (output)                  561.9  638.2  -76.3 (VIOLATED)
   u_errors.g_counter[5].value[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  819.6  845.7  -26.2 (VIOLATED)

Cause. The scan ports reach a partition from the top's own ports on the south edge, which already
carry 300 ps, and the partition's scan pins sat at the east end of its edge, so the route to
``u_bank1`` was about 400 um: ``scan_en`` arrived at 617 ps against the 511 ps that the
partition's 400 ps budget left. The error counter's increment came out of synthesis as a chain of
20 gates, met by the estimate with 4 ps to spare and missed once placed.

Fix. The partition's scan pins moved to the middle of its edge, and its scan budget became 550 ps
in and 600 ps out (the budget manual gives the split). Synthesis now aims at 94% of the period.
The results are in top-2.

.. list-table::
   :header-rows: 1

   * - figure
     - top-1
     - top-2
   * - worst setup slack
     - -105.9 ps
     - 15.9 ps
   * - total negative slack
     - -988.7 ps
     - 0
   * - worst hold slack (fast)
     - 3.5 ps
     - 2.9 ps
