top-6: top sign-off
===================

The top of top-5, with M7 straps every 5.4 um and the bump sites on the 43.2 um grid, passes the
whole sign-off run, on the partition of bank-5, whose own run passes as well. A first run with the
VSS sites offset by half a pitch in both directions failed only the drop on VSS (2.29%, 16 mV at
``u_bank2``); with the VSS grid offset by 4.32 um in x and 21.6 um in y the drop is 1.83%, and
nothing else changed between the two runs.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-4
     - top-6
   * - setup slack, slow corner
     - 14.9 ps
     - 46.8 ps
   * - hold slack, all modes and corners
     - 7.6 ps
     - 4.7 ps
   * - clock latency and skew, slow corner
     - 428 ps, 21 ps
     - 485 ps, 25 ps
   * - supply drop, worst net
     - not computed
     - 1.83% (12.8 mV)
   * - power at the workload
     - not computed
     - 310 mW, 289 mW of it in the partitions and srams
   * - placed cells of the top
     - 32,864
     - 33,540
   * - cells of both levels
     - 66,912
     - 66,932
   * - router and deck faults
     - 0
     - 0

Flat timing across both levels, with each partition's parasitics under its instance:

.. code-block:: text

   flat timing func SS: worst setup slack 40.8 ps
   flat timing func FF: worst hold slack 1.1 ps
   flat timing shift SS: worst setup slack 841.6 ps
   flat timing shift FF: worst hold slack 1.1 ps

The clock trees are deeper than in top-4 because the partitions' own latency rose to 259 ps once
their clock gates could be sized, and the top's trees are padded to meet the partitions'
registers. The descriptor srams' power is the configuration's estimate, so power and drop are
estimates.
