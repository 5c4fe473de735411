growth-1: the 1.25 GHz top's tree balanced for the partitions' routed growth of release 1.6
============================================================================================

An experiment on the 1.25 GHz top of run release-1.6, whose partitions' registers came about 20 ps
after the top's ``clk`` registers once routed. The balance before routing had taken the partitions'
routed growth as 5.5 / 2.8 ps (slow / fast, from run grade-6) and it came out 41.6 / 32.6 ps. A copy
of the release's build folder was taken from its placed database through the tree and routing again
with ``make GRADE=1250 RUN=growth-1 CLOCK_GROWTH="partitions 41.6 32.6 clk 50.4 34.4 axi_clk 24.5
15.2" kvsu-final`` (the setting given on the command line, not committed), from 00:39 UTC on
2026-12-28. It was stopped at 01:09, in the coupling bound's second pass, once the first routing's
trim had logged its figures.

.. code-block:: text

   release-1.6  clock arrivals with growth, slow / fast: partitions 380.4/251.0 clk 396.2/258.2 axi_clk 392.0/234.8
   release-1.6  clock trim, before: clk 384.9/253.3 axi_clk 368.4/234.1 {pin u_bank0} 200.1/132.4 {pin u_bank1} 203.8/135.5
                {pin u_bank2} 220.9/150.1 {pin u_bank3} 234.0/161.1 partitions 410.3/274.4
   release-1.6  clock trim, after:  clk 384.9/253.3 axi_clk 388.8/241.2 partitions 406.2/272.9
   growth-1     clock arrivals with growth, slow / fast: partitions 411.3/276.5 clk 427.7/277.5 axi_clk 428.1/265.0
   growth-1     clock trim, before: clk 407.2/262.2 axi_clk 407.6/253.5 {pin u_bank0} 152.0/96.3 {pin u_bank1} 186.1/125.7
                {pin u_bank2} 170.9/112.6 {pin u_bank3} 224.0/158.4 partitions 378.8/252.9
   growth-1     clock trim, after:  clk 407.2/262.2 axi_clk 409.7/254.0 partitions 386.1/255.9

With the larger growth the balance delayed the whole tree by about 31 ps, but the routed partitions
then came 28.4 ps before ``clk``'s registers at the slow corner where the release's had come 25.4 ps
after, and after the trim 21.1 ps before where the release's were 21.3 ps after. The partition pins'
routed latencies moved by up to 50 ps between the two routings of the same placement (``u_bank0``
200.1 and 152.0 ps, ``u_bank2`` 220.9 and 170.9 ps). The growth setting therefore does not steer
the routed offset: the branches to the partition pins are routed differently each time, and the
trim, which swaps the threshold voltage of two buffers on each branch and of the root delay chains,
moved the partitions' mean by 4 to 7 ps. The setting was not committed. A fix needs branches to the
partition pins whose routed delay the tree can rely on, or a stage after routing with the authority
to add or remove the delay.

Not run: detailed routing's end, the final stages, sign-off, flat timing and the own checks on this
layout.
