Integration notes
=================

The KV-cache streaming unit ``kvsu`` is a hard block that the chip places 64 times, one beside each
pair of attention slices. The projection unit abuts it on the west, the attention slices on the
east, and the AXI4-Lite fabric and the chip's clock and reset reach it from the north. The ports
and registers are specified in the interface manual, and the timing budgets of every port in the
specification.

This is the first trial of the block. It is not signed off, and every size and figure below is a
plan or an estimate until the runs record it.

Outline and pins
----------------

The outline is a rectangle of 449.28 x 362.88 um, 1.238 times as wide as it is high. It follows
from the partition, which is sized for 52% utilization once placed, with a width of 1.2 to 1.4 times
the height. The block uses every layer up
to M9. Signals route up to M7, and M8 and M9 carry the supply mesh.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
     - placement
   * - west
     - ``app_valid``, ``app_data[255:0]``, ``cmd_valid``, ``cmd_data[15:0]``
     - 274
     - ``clk``
     - along the spine, about 112 to 192 um from the south edge
   * - east
     - ``st_key0_*``, ``st_val0_*``
     - 514
     - ``clk``
     - north half
   * - east
     - ``st_key1_*``, ``st_val1_*``
     - 514
     - ``clk``
     - south half
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*``, ``irq``
     - 125
     - ``axi_clk`` for ``s_axi_*`` and ``irq``
     - around the top of the channel between the west and east partitions
   * - south
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 81
     - shift clock
     - around the foot of the same channel

On the east edge the streams run from north to south in the order ``key0``, ``val0``, ``key1``,
``val1``, so each attention slice finds its key and value streams side by side. Within a stream the
valid comes first, then the data from bit 0 to bit 255. The LEF gives the exact positions and
layers of every pin.

Clocks
------

``clk`` runs at 1.125 GHz (888.9 ps). ``axi_clk`` must be generated from the same source at half
rate (1777.8 ps), with its rising edges on every other rising edge of ``clk``. The block times every
path between the two clocks as synchronous and has no synchronizer on data. Its two trees are
balanced to each other from the two pins, so the chip must deliver the clocks with their rising
edges aligned at those pins. Any skew between them there counts against the block's uncertainty of
27 ps for setup and 8 ps for hold.

In scan shift every clock runs at 5 ns (200 MHz).

Resets and start-up
-------------------

Both resets are active low and may be asserted at any time. Each is released inside the block
through its own synchronizer. ``axi_rst_n`` is synchronized on ``clk``, so ``clk`` must run while
either reset is applied or released.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the ``clk`` logic, including the cycle counter, the queues, the append buffers and the
       error counters
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the AXI slave, SYNC_VALUE, IRQ_MASK, the staging registers and ``irq``

The SRAM contents survive both resets, but they are undefined after power-up. The start-up sequence
is the following:

#. With both clocks running, assert ``rst_n`` and ``axi_rst_n`` together for at least 8
   ``axi_clk`` cycles, and release them.
#. From the 5th ``axi_clk`` edge after release, write the descriptors, SYNC_VALUE and IRQ_MASK over
   AXI.
#. Once the SYNC_VALUE write has had its response, and no earlier than the 7th ``clk`` edge after
   release, send SYNC on ``cmd_*``. All 64 units of the chip must receive it in the same cycle with
   the same SYNC_VALUE, so that they share one time base.
#. Once the descriptor commits have had their responses, send ARM commands with strictly
   increasing start cycles. Each start must lie at least 7 cycles after its command enters the
   block, and more when commands follow each other closely or an AXI access holds the descriptor
   macros, as the interface manual gives.

After scan shift every flip-flop, the plain reset registers included, holds scan data. Both resets
must therefore be applied after shift and before functional use, and the sequence starts again at
its first step. A core reset alone needs a new SYNC before streams can start. An AXI reset alone
leaves the streams running but clears SYNC_VALUE and IRQ_MASK, which must be written again.

Power feed
----------

The block is fed on M9 at bump sites, each a 16 um square source area. The sites form two regular
grids, one per net, with a pitch of 43.2 um, which is five pitches of the top's supply mesh. The
grid of VSS sites is offset from that of VDD by 4.32 um in x and by half a pitch (21.6 um) in y,
so neighbouring pads of the two nets keep 5.6 um apart. The mesh has
its VDD straps centred at 2.16 + 8.64 n um and its VSS straps at 6.48 + 8.64 n um, in x on M9 and
in y on M8. Each site is centred midway between two straps of its own net in both directions, so
every pad covers two M9 straps and two M8 straps of its net.

.. list-table::
   :header-rows: 1

   * - net
     - first centre (x, y) in um
     - pitch
     - sites on the outline
   * - VDD
     - 23.76, 23.76
     - 43.2 um in x and y
     - 10 x 8 = 80
   * - VSS
     - 28.08, 45.36
     - 43.2 um in x and y
     - 10 x 8 = 80

At the mesh's design density of 2.5 W/mm2 a site supplies up to about 7 mA (estimate). The sites
stand closer than the eight mesh pitches (69.12 um) of the first plan, because on that grid the
drop at the partitions came to 2.9% of the supply, over the top's 2.0% share, and on this grid it
is under 2% on both nets. The chip's physical design can move the sites to its bump plan. A site that keeps the
pitch rule and the centre rule above needs no change in the block. The block's IR-drop check feeds
the sites as given here, each through ten points on the two M9 straps under its pad, so any other
placement must be checked again at both levels.

Scan
----

The block has 40 scan chains. Chains 8p to 8p + 7 run through ``u_bankp`` and chains 32 to 39
through the top. Every flip-flop except those of the reset synchronizers is on a chain. The scan
flip-flop has only an inverted output, so each chain inverts, and the netlist gives the chain order
and lengths. Shift runs with ``scan_en`` high and every clock at 5 ns. The macros are neither read
nor written while ``scan_en`` is high. ``scan_en`` must be low in functional use.

Hand-off views
--------------

The Makefile builds every view from the checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block with its four partitions, the macros and the standard cells merged
   * - LEF
     - the outline, the pins with their layers, the obstructions and the supply pins on M9
   * - Liberty
     - one file per corner, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C), for ``func``
   * - netlist
     - Verilog of both levels, with the scan chains stitched
   * - SPEF
     - extracted parasitics of both levels, per corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``

Every timing arc through a macro rests on the macros' typical view with a 10% derate, so those arcs
in the Liberty files are estimates.

Not yet closed
--------------

The block is a first trial. Both levels are routed to GDS, pass the sign-off command and meet
timing flat with extracted parasitics, and the run records give their results. It is not signed
off while the project's own layout check holds the routed partition to its utilization target,
and these items are still open:

* the bump sites, which the chip's physical design will adjust
* the static IR drop and the power, which rest on estimated macro powers (4 mW per sub-bank
  macro, 2 mW per descriptor macro)
* timing through the macros, which have a typical view only
* the read latency (L = 5) and the append visibility (5 cycles), which stand as planned until the
  netlist testbench measures them for every partition and sub-bank
* the scan chain lengths, which come with the stitched netlist
