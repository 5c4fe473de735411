input-budget-1: the partition's minimum input delays
====================================================

The partition's inputs had a minimum delay of 0, and 682 of its 721 hold buffers padded the input
registers for data that the top brings much later (run clean-4). This record derives the minimum
delays from the top's layout and counts what they save. The method is in the budgets manual,
Minimum input delays; ``make partition-inputs`` reads it from a run's sign-off outputs.

First derivation and its fault
------------------------------

The plan took the earliest data arrival at each partition pin less the early clock arrival at the
partition's reference register, in flat timing at the fast corner. On the top of run r1 with the
partition of release 1.2 that gave 26.9 ps for the append inputs, 29.5 ps for the read descriptor
inputs, 39.1 ps for the append descriptor, 47.5 ps for the reset and 76.6 ps for the scan inputs.
The independent review (design review P1) showed that this leaves out the late derate on the top's
clock path to the partition pin, which flat timing counts on the capture side. The difference of
the worst hold slack through each pin, flat less the partition alone with a minimum delay of 0,
counts it; on the same layouts it gave 20.3, 29.5, 38.0, 37.3 and 67.7 ps.

Runs
----

.. list-table:: Least difference, flat less alone with the minimum delay at 0, over the four placements (ps)
   :header-rows: 1

   * - run (top / partition)
     - ``app_*``
     - ``rdesc_*``
     - ``adesc_*``
     - ``rst_n``
     - ``scan_in``
   * - r1 / release-1.2
     - 20.3
     - 29.5
     - 38.0
     - 37.3
     - 67.7
   * - r3 / r3
     - 0.5
     - 16.4
     - 24.6
     - 26.5
     - 59.9
   * - r12 / r12
     - 21.2
     - 18.0
     - 28.8
     - 36.5
     - 51.9

The differences moved by up to 20 ps between tops, most with the balance of the partitions'
registers against the top's at the fast corner: in run r3 the partitions lay about 10 ps behind
``clk`` there, and hold at their inputs lost as much. Since run r6 the roots hold the partitions
within 8 ps of ``clk`` at the fast corner, and the trim after routing keeps them there.

.. list-table:: Minimum input delays and the partition's hold buffers
   :header-rows: 1

   * - run
     - minimum delays (``app``, ``rdesc``, ``adesc``, ``rst_n``, ``scan_in``)
     - hold buffers in the partition
   * - clean-4 (release 1.1 and 1.2)
     - 0, 0, 0, 0, 0
     - 721
   * - r2
     - 8, 17, 26, 25, 55 (from r1, less 12 ps)
     - 503, with the flow's extraction still without the vias
   * - r4 to r12
     - as r2
     - 642 to 645, with the vias; the clock tree stage's repair put in 358 of them (r12)
   * - r13
     - 9, 6, 16, 24, 39 (from r12, less 12 ps)
     - 677, and the clock tree stage mending misses beyond 1 ps only; not kept
   * - r14
     - 15, 12, 22, 30, 45 (from r12, less 6 ps)
     - 556

The margin of 6 ps holds two terms: the flow's extraction against sign-off's, which the vias now
bring within about 1 ps on setup (run r6), and the trim's tolerance of the partitions against
``clk`` at the fast corner as it lands (2 to 6 ps in runs r12 to r16). It does not cover a top whose
layout brings the data earlier than run r12's did; flat timing in every sign-off run is the check
of that, and ``make partition-inputs`` reads the differences again on each release (run records
release-1.3 and release-1.3c).
