top-3: first routed top
=======================

The top was placed on the abstract of the routed partition (bank-4), whose new height makes the
outline 449.28 x 362.88 um, 1.238 times as wide as it is high, and taken through the clock tree,
routing to M7, fill and the GDS with the partitions merged. The M8 and M9 mesh now follows the
specification's 8.64 um pitch with its straps where the integration notes place the bump sites,
and the sign-off configuration feeds it at those sites.

Clock trees
-----------

Left to the tree builder, the partitions were ordinary sinks: their pins came out with the top's
registers and their own registers about 200 ps later. With the partitions off the tree, the
builder made clk about 450 ps deep and axi_clk 270 ps.

.. code-block:: text

   [INFO CTS-0901]  Latency 300.5 - 516.8 ps, skew 216.3 ps     (clk, partitions as sinks)
   [INFO CTS-0901]  Latency 447.0 - 466.6 ps, skew 19.7 ps      (clk, partitions off the tree)
   [INFO CTS-0901]  Latency 267.0 - 282.4 ps, skew 15.5 ps      (axi_clk)

Fix. After the tree is built, each partition's clock pin gets a buffer of its own, fed by one
trunk buffer at the clock port, and the hook measures the mean arrival at the top's registers of
each clock and at the partitions' registers (pin plus the latency in the partition's view). The
earlier ones get a buffer at their root a round until all lie within 12 ps. The tree is built of
LVT buffers, which took clk from 489 to 429 ps at the slow corner.

.. code-block:: text

   clock arrivals, slow corner: partitions 428.3 clk 489.2 axi_clk 288.2     (first round)
   clock arrivals, slow corner: partitions 482.9 clk 489.5 axi_clk 490.6     (balanced, RVT tree)
   clock arrivals, slow corner: partitions 430.7 clk 429.5 axi_clk 424.1     (balanced, LVT tree)

Scan enable
-----------

The scan enable missed by up to 79 ps at the clock tree stage, on the north partitions' pins and
the clock gates' test enable. Its first buffer must stand in the spine, 143 um from the port at
the foot of the plain channel, and that wire alone costs about 97 ps. The enable is now built as
three trees of clusters, for the registers, the clock gates and the partitions. With extracted
parasitics the top meets setup with 22 ps to spare.

Sign-off run
------------

.. code-block:: text

   FAIL  structure    fail unread_input: 18 unread inputs not listed under [[allow]]: cmd_data[10], ...
   FAIL  slack        fail hold/shift/SS: -0.009719 ns, s_axi_araddr[14] to u_axi.read_address[12]$_DFFE_PP_/D;
                      10 of 15218 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1697 s
   FAIL  levels       fail kvsu_bank: build/signoff/kvsu_bank/report.json says FAIL
   ERROR goals        this run measured no figure bench_stream_beats_per_cycle ...
   figures: setup_slack_ns=0.022294 hold_slack_ns=-0.009719 clock_latency_ns=0.517 clock_skew_ns=0.032

Cause and fix. The 18 unread inputs are the bits that the interface manual ignores: they are now
listed with that reason. In shift mode every input is timed against the mean arrival of clk, but
the AXI inputs and the scan input of the AXI chain are taken on axi_clk, whose tree shares no cell
with clk's, so their hold gets no credit for a common path (5% derate on about 500 ps). These
inputs now get three buffers each at their pin. The bench fails on the RTL here as at the
partition, so power, IR drop, the goals and the level check could not pass. The results are in
top-4.
