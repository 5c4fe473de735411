release-1.1: the release run of 1.1
===================================

``make signoff`` and then ``make handoff`` ran on a fresh clone of commit 339d57a with an empty
build folder, from 01:58 to 03:03 UTC, without ``RECORD``, while run clean-5 held the sign-off lock
for part of that time. Every figure equals those of runs clean-4 and clean-5, and the record check
passes against the figures that clean-4 recorded.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing func SS: worst setup slack 94.0 ps
   flat timing func FF: worst hold slack 7.2 ps
   flat timing shift SS: worst setup slack 772.8 ps
   flat timing shift FF: worst hold slack 7.2 ps
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   PASS the partition abstract is valid in all four placements
   PASS own checks: 7 of 7

``make handoff`` wrote GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per
corner and SDC per mode of both levels, the port budgets and the latency report, with their
checksums, and ended without a fault. The hand-off does not carry the partition's mean register
latency files, which the top's clock balancing reads from the build. The checkout was left
unmodified; the latency report of the run, copied by hand, is ``runs/latency.rst``.

The testbench is the locked one, and the RTL is that of commit e4b968c. The figures of release 1.1
against those of release 1.0 are in ``runs/hold-clock-1.rst``: hold buffers 5,672 to 1,543 at the
top and 1,264 to 721 in the partition, routed cells of the unit 107,946 to 95,189, power at the
workload 308.9 to 298.2 mW at the top (partitions included) and 69.4 to 66.6 mW in a partition,
the top's clock latency at sign-off 483.1 to 436.0 ps.
