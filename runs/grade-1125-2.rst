grade-1125-2: the 1.125 GHz grade with the shift-mode hold repair
=================================================================

The 1.125 GHz grade from the RTL with ECO 2, with the routed repair that mends hold again with the
scan enable free (commit 3f2285f, in the clone of run grade-2; flow 03:39 to 04:03 UTC, then
``make GRADE=1125 signoff-grade`` 04:03 to 05:10 UTC, whose sign-off runs waited in turn for the
lock). The partition's settings and RTL are those of release 1.4, and its layout came out the same.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kvsu (not signed off): 29 passed; failed: record
     fail setup_slack_ns: 0.061072, recorded as 0.088102 (within 0.0178)
   flat timing func SS: worst setup slack 55.6 ps
   flat timing func FF: worst hold slack 8.1 ps
   flat timing shift SS: worst setup slack 898.4 ps
   flat timing shift FF: worst hold slack 8.1 ps
   PASS own checks: 8 of 8

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run release-1.4a)
     - this run
   * - top setup / hold, sign-off
     - +88.1 / +6.6 ps
     - +61.1 / +8.1 ps
   * - partition setup / hold, sign-off
     - +56.0 / +13.3 ps
     - +56.0 / +13.3 ps
   * - flat timing, func setup / hold
     - +55.6 / +6.6 ps
     - +55.6 / +8.1 ps
   * - power at the workload
     - 296.48 mW
     - 296.70 mW
   * - drop, VDD / VSS summed over the levels
     - 1.834% / 2.028%
     - 1.834% / 2.028%
   * - top's spares, reach
     - 3,723, 19.9 um
     - 3,780, 20.7 um
   * - SLVT share, top / partition / unit
     - 6.3% / 3.5% / 4.3%
     - 6.0% / 3.5% / 4.2%

Only the record check fails: it holds the top's setup slack to release 1.4's recorded figure within
2% of the period, and the top is a new layout of a changed netlist. The shift-mode hold that failed
in run grade-1125-1 now meets. The top's worst setup path moved from 88.1 to 61.1 ps, still above
the flat figure of 55.6 ps, which the partition sets. The SRAM clock buffers' new offset from their
driver (commit c5bc273) came after this run, so the 1.125 GHz grade is built once more with it in the
release run.
