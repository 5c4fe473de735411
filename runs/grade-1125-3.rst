grade-1125-3: the 1.125 GHz grade built with the flow of release 1.5
=====================================================================

Both levels of the 1.125 GHz grade built from a clean clone at commit c1f8605 with the driver rule
of commit 3500e25, which only the 1.25 GHz settings switch on (flow 08:27 to 08:50 UTC on
2026-12-27), to give ``eco/start.sha256`` and the spare plan the release's layout before the
release run, and to see what the grade's flow changes do at 1.125 GHz. Not signed off here; run
release-1.5 signed off the same layout bit for bit (top DEF sha256 ``300276d6...``).

.. code-block:: text

   clock arrivals with growth, slow / fast: partitions 384.3/253.7 clk 392.6/252.5 axi_clk 393.1/252.4, spread 8.8
   clock trim, before: clk 377.7/235.7 axi_clk 421.9/275.8 ... partitions 375.9/242.8
   clock trim, after: clk 418.2/250.1 axi_clk 421.9/275.8 ... partitions 383.7/246.3
   worst slack max 64.43
   spares: 3709 cells in 179 clusters on a grid of 19.008 um, 61 in tiles without cells yet, 44 (at least 128 cells, 2 times the median tile)

``axi_clk``'s tree grew 68 ps over the balance's estimate at the slow corner, against the 41 ps of
the grade's growth figure, and ``clk``'s 5 ps against 22 ps. The trim slowed ``clk``'s root and the
partitions' feeds to meet ``axi_clk`` at the slow corner, and left ``axi_clk`` 25.7 ps behind at the
fast one, since its delay buffers are all SLVT already. The root delay chains and the AXI inputs'
hold buffers stand at the foot of the north channel, where the top's global route overflows; in this
layout the ``axi_clk`` port's net was routed 183 um (142 um in the 1.25 GHz builds) and two of its
root delay nets 65 and 26 um, where the others are under 20 um.

The spare check against release 1.4's plan failed: 44 dense tiles where release 1.4's placement had
46, so 14 spares fewer (3,709), every one of them in the routed layout and within 21.7 um of every
logic cell (R = 22 um). The plan was renewed from this layout (commit f6b9a99).

``make eco`` with the test change failed to plan on this top (``no place in the fan-in of
u_axi.s_axi_rdata[0]$_DFFE_PP_``), as three to five hold buffers stand before each read data
register here; run eco-test-2 records the fix.
