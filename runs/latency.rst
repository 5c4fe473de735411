Read latency
============

Every read beat of a partition is sampled by its sub-bank's macros at edge s and reaches the east
port register at edge s + 5. The beat is scheduled 6 cycles after its stream's start, and an append
beat that enters at edge t is returned by a read scheduled at t + 5. These figures are frozen and
must be the same for every partition and sub-bank.

The table was measured on the netlists ``build/flow/kvsu/base/results/6_final.v`` and
``build/flow/kvsu_bank/base/results/6_final.v`` of run base at commit b48146c with uncommitted
changes by the netlist latency bench (``make check-latency``). It reads the sampling and write edges
at the macro pins and the data at the east ports, and matches each beat by its data.

.. list-table::
   :header-rows: 1

   * - partition
     - sub-bank
     - beats
     - dispatch
     - latency
     - append visible
     - result
   * - 0
     - 0
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 0
     - 1
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 0
     - 2
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 0
     - 3
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 1
     - 0
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 1
     - 1
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 1
     - 2
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 1
     - 3
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 2
     - 0
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 2
     - 1
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 2
     - 2
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 2
     - 3
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 3
     - 0
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 3
     - 1
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 3
     - 2
     - 5
     - 6
     - 5
     - 5
     - pass
   * - 3
     - 3
     - 5
     - 6
     - 5
     - 5
     - pass

Every figure equals the frozen one.
