clean-3: the closing sign-off run
=================================

``make signoff RECORD=1`` ran on a fresh clone of commit e5be830 with an empty build folder, from
20:49 to 21:28 UTC (39 minutes). Its layouts, netlists, reports and abstract study equal those of
clean-2 in every figure. ``RECORD=1`` renewed the recorded figures in ``runs/signoff.csv``, which
clean-2 had failed on, so the record check is not applicable in this run. The next clean run
(the release run) checks the renewed record.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 34.6 ps
   flat timing func FF: worst hold slack 11.4 ps
   flat timing shift SS: worst setup slack 898.2 ps
   flat timing shift FF: worst hold slack 11.4 ps
   PASS scan shift of kvsu_bank: 4875 scan flops, 4875 on the chains ...
   PASS scan shift of kvsu: 25871 scan flops, 25871 on the chains ...
   PASS four-state reset of the rtl: no control output is unknown after reset
   PASS four-state reset of the netlists: no control output is unknown after reset
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   NOTE utilization placed 51.7%, target 52% within 2.0 points
   NOTE utilization routed 53.8%, reported only
   NOTE SLVT share: top 6.7%, partition 15.5%, unit 12.7% of 107946 cells
   NOTE VDD: partition 0.421% + top 1.606% = 2.027% (at most 2.5%)
   NOTE VSS: partition 0.376% + top 1.825% = 2.200% (at most 2.5%)
   NOTE SS: ... 4976 registers at the partition pins, the farthest 36.0 ps off ..., limit 44.4 ps
   PASS the partition abstract is valid in all four placements
   PASS own checks: 7 of 7

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - clean-3
   * - partition setup / hold, sign-off
     - 22.1 / 0.4 ps
     - 8.6 / 14.3 ps
   * - top setup / hold, sign-off
     - 46.8 / 4.7 ps
     - 34.9 / 11.3 ps
   * - flat timing func setup / hold
     - 40.8 / 1.1 ps
     - 34.6 / 11.4 ps
   * - partition hold buffers
     - 3,622
     - 1,264
   * - partition utilization placed / routed
     - 51.7% / 54.6%
     - 51.7% / 53.8%
   * - cells routed, partition / top / unit
     - 20,925 / 33,540 / 117,240
     - 18,564 / 33,690 / 107,946
   * - supply drop summed over the levels, VDD / VSS
     - 2.014% / 2.108%
     - 2.027% / 2.200%
   * - power at the workload, partition / top
     - 69.7 / 309.8 mW
     - 69.4 / 308.9 mW

The top's synthesized count is 15,998 here against 16,022 in clean-1, since the top's synthesis
reads the partition's timing views. Nothing failed and nothing was skipped in this run. Open items
stay as listed in the integration notes: the estimates behind power and drop, the top's hold buffers,
and the partition's setup of 8.6 ps at the SRAMs' chip enable.
