bank-1: first partition layout
==============================

The partition was taken from synthesis through detailed placement and placement timing repair at
888.9 ps, with scan flops, clock gates, 5% derates and 27 ps of setup uncertainty, at the slow
corner with ideal clocks and estimated wires.

The floorplan follows the macro row. At 2,125 um2 of synthesized cells the logic band stayed at
its 21.6 um minimum, so the partition is 207.36 x 111.24 um at 20% utilization, below the 52%
target. The plan's estimate of 24,000 cells would have needed a taller band.

.. code-block:: text

   partition size: cells 2124.7 um2, srams 11235.8 um2, band 21.60 um, die 0 0 207.360 111.240
   scan chain 0: clock clk, 573 flops        (eight chains of 573 or 574)
   worst slack max 48.6
   tns max 0.0
   worst slack min 2.3
   u_append_gen.u_walk.address[7]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  831.3  782.7   48.6 (MET)

The worst paths were the append generator's address walk and the write-data registers of
sub-bank 2. Nothing needed fixing. Clock tree, routing, DRC and extracted timing were not run.
