release-1: the release run of 1.0
=================================

``make signoff`` and then ``make handoff`` ran on a fresh clone of commit e866bb3 with an empty
build folder, from 21:40 to 22:21 UTC (41 minutes), without ``RECORD``. Every figure equals those
of run clean-3, and the record check now passes against the figures that clean-3 recorded.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing func SS: worst setup slack 34.6 ps
   flat timing func FF: worst hold slack 11.4 ps
   flat timing shift SS: worst setup slack 898.2 ps
   flat timing shift FF: worst hold slack 11.4 ps
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   PASS the partition abstract is valid in all four placements
   PASS own checks: 7 of 7

``make handoff`` wrote GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per
corner and SDC per mode of both levels, the port budgets and the latency report, with their
checksums, and ended without a fault. The latency report of the run is ``runs/latency.rst``.

A CI run of the same commit in a fresh clone with an empty home folder passed all ten steps in
581 s.
