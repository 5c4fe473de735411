top-2: top on the bank-2 abstract
=================================

The top was placed on the bank-2 abstract after the fixes of top-1. It meets 888.9 ps at the slow
corner with 16 ps to spare, and the worst paths are now the scan-enable routes to the north
partitions, followed by the error counters at 28 ps.

.. code-block:: text

   top size: partition 207.360 x 111.240 um, spine 94.50 um, die 0 0 449.280 321.300, west-east 1.398 of the height
   scan chain 32: clock axi_clk, 304 flops   (chains 33 to 39: clock clk, 866 or 867 flops)
   worst slack max 15.9
   tns max 0.0
   worst slack min 2.9

Chain 32 holds the AXI domain alone and is shorter than the others, because chains do not mix
clocks. The east port registers were placed near the spine end of the east column rather than
beside each of their pins. Paths inside the partitions are timed by the abstract only, not flat.
Clock tree, routing, DRC and extracted timing were not run.
