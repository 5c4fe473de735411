bank-4: partition sign-off
==========================

The partition of bank-3 was run again with a buffer on every scan output, the scan enable built as
trees of clusters, and the descriptor sram's model named in the configuration. The whole sign-off
run passes every layout, timing, logic and deck check. What fails rests on the bench alone, which
fails on the RTL itself in the same way, so power and the IR drop could not be judged.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  bench        0 of 5 items passed
         fail run/test=workload: BENCH FAIL, after: ERROR edge 29 axi 15 (25752): ready aw/w/ar: model 001, unit 111
         fail run/test=collide: Assertion failed in kvsu_tb.checks.a_irq_high
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           the workload test=workload fails on the final netlist
   SIGNOFF FAIL kvsu_bank (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

.. list-table::
   :header-rows: 1

   * - figure
     - bank-3
     - bank-4
   * - setup slack, slow corner
     - 14.0 ps
     - 13.1 ps
   * - hold slack, fast corner
     - 3.3 ps
     - 2.2 ps
   * - clock latency and skew, slow corner
     -
     - 208 ps, 17 ps
   * - placed cells
     - 19,656
     - 19,803
   * - cell area
     - 3,361 um2
     - 3,350 um2
   * - utilization
     - 53.4%
     - 53.4%
   * - router and deck faults
     - 0
     - 0

The worst setup paths run from the scan enable to the clock gates' test enable, at 13 ps. The
worst hold paths run from the append data inputs to their input registers, at 2 ps. The bench fails
at edge 29 of the AXI clock on the ready outputs of the top's AXI slave, which the bench holds
around the partition, before any traffic reaches the partition.
