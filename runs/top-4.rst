top-4: top sign-off
===================

The top of top-3 was run again with its clock trees built of LVT buffers, three delay buffers on
each input that a clk-referenced budget brings to an axi_clk register (66 inputs), and the ignored
inputs listed. Every layout, timing, logic and deck check passes. What fails rests on the bench,
which fails on the RTL as it does at the partition, and on the partition's own run, which fails on
the same bench.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1674 s
   FAIL  levels       fail kvsu_bank: build/signoff/kvsu_bank/report.json says FAIL
   SIGNOFF FAIL kvsu (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, levels, goals

.. list-table::
   :header-rows: 1

   * - figure
     - top-3
     - top-4
   * - setup slack, slow corner
     - 22.3 ps
     - 14.9 ps
   * - hold slack, all modes and corners
     - -9.7 ps (shift, slow)
     - 7.6 ps
   * - clock latency and skew, slow corner
     - 517 ps, 32 ps
     - 428 ps, 21 ps
   * - placed cells of the top
     - 33,683
     - 32,864
   * - cell area of the top
     - 4,724 um2
     - 4,770 um2
   * - utilization, partitions as macros
     - 76.2%
     - 76.3%
   * - router and deck faults
     - 0
     - 0

Flat timing across both levels, with each partition's parasitics under its instance, passes in
both modes.

.. code-block:: text

   flat timing func SS: worst setup slack 14.3 ps
   flat timing func FF: worst hold slack 6.3 ps
   flat timing shift SS: worst setup slack 772.0 ps
   flat timing shift FF: worst hold slack 6.3 ps

The static IR drop at the bump feeds was not computed, since the sign-off command takes the power
from the workload run, which fails. Every feed point lies on an M9 strap of its net (350 for VDD,
300 for VSS), as was checked on the final database.
