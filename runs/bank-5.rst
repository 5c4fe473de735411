bank-5: partition supply drop and sign-off
==========================================

Once the bench passed on the RTL, the sign-off run of bank-4 could compute the partition's power
and supply drop. The drop was 0.81% on VDD and 0.73% on VSS, against the partition's share of
0.5%.

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 0.80843 % (at most 0.5), 5.66 mV at clkbuf_leaf_40_clk (122.202, 28.35)
         fail drop/VSS: 0.731 % (at most 0.5), 5.12 mV at clkbuf_leaf_40_clk (122.202, 28.08)

Cause. Only 16 cells lay over 3.5 mV, all at the ends of channel rows beside an sram. A channel
row starts 1.08 um past the sram, and the M5 strap over the halo there has no rail to meet, so
the next one was up to 5 um away and a clock leaf buffer at the row end drew its current along the
thin M1 and M2 rails.

Fix. Each channel edge whose first M5 strap lies more than 1.2 um into the rows gets a strap pair
0.2 um inside them (seven of the eight edges).

The new straps moved the placement, and the clock tree then missed by 53 ps in setup while hold
repair stopped at its limit of 4,119 buffers. The srams had been hung beside the nearest register
on a plain branch, 49 um away, as the registers beside them are gated, so they were clocked late.
The gates' test enable missed by 40 ps at global route, because a gate could not be sized and
needed a buffer behind it. The sram buffers now take the net ahead of the nearest register's clock
gate, the layout may size the clock gates, and the tree is built of LVT buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-4
     - straps
     - bank-5
   * - setup slack, clock tree stage
     -
     - -53.3 ps
     - 2.5 ps
   * - hold buffers, clock tree stage
     - 1,890
     - 4,119 (limit)
     - 2,506
   * - clock gate ahead of its last register
     - 90 ps
     - 122 ps
     - 88 ps
   * - clock latency, slow corner
     - 208 ps
     -
     - 233 ps
   * - setup and hold slack, sign-off
     - 13.1 ps, 2.2 ps
     -
     - 22.1 ps, 0.4 ps
   * - supply drop
     - 0.81%
     -
     - 0.40% (2.8 mV)
   * - power at the workload
     -
     -
     - 69.7 mW, 57.8 mW of it in the srams

The first whole sign-off run passed every check but one, which failed only because the pending
list still held a row for the mutants, which the bench now catches. With the row gone the run
passes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        8 of 8 items passed
   PASS  gatesim      10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      fail pending/*: nothing fails under the pending row kvsu_bank:mutants: remove the row

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
