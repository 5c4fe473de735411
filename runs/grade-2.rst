grade-2: the 1.25 GHz grade's plan, first layout
================================================

The first layout with the grade's plan (commit 3f2285f, ``make GRADE=1250 kvsu-final`` in a fresh
clone, 03:39 to 04:13 UTC): the partition's minimum input delays and spares' grid of the grade, the
top's M8 straps every 4.32 um, spacing before routing for the scan inputs, the append broadcast's
long runs and the clock trees, hold after routing to 12 ps at the top, and the routed repair with
the scan enable free at both levels. The partition was signed off whole; the top had sign-off's
timing and electrical checks alone, and the spare check was read on both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - run grade-1
     - this run
   * - spaced nets at the top (bus nets among them)
     - 2,140 read data bits and the resets and clock lines (release 1.4)
     - 3,463 (3,190)
   * - coupling bound before the second pass, the flow's extraction
     - -92.6 ps
     - -50.7 ps
   * - coupling bound after the second pass (331 cells sized), the flow's extraction
     - +29.7 ps
     - +33.8 ps
   * - partition, sign-off
     - timing passed
     - 27 passed; failed ir (0.546% on VDD) and record
   * - top, sign-off timing / electrical
     - passed / passed
     - passed / failed: two pins over the slew limit (0.369 ns at ``load_slew3852/A``)
   * - spares' reach, partition / top
     - (1.125 GHz grids)
     - 12.9 um against 13 / 16.8 um against 15

.. code-block:: text

   fail drop/VDD: 0.546 % (at most 0.5), 3.82 mV at clkbuf_0_clk (80.838, 81.81)
   fail slew/func/SS: 3 pins over; worst load_slew3852/A 0.3688 ns (at most 0.32), _19291_/D 0.3461 ns (at most 0.32)
   [INFO RCX-0912] Round 2 undone: it brought violations, or lost a check that was met: ... pins at or over limits 2; violations of design rules, antennas, connections 453 0 253.
   FAIL spares kvsu: BUFx4 reach 16.7 um at load_slew2819 (346.1, 150.0) exceeds 15 um

Three faults, each fixed for run grade-3. The partition's worst drop sat under its clock root, a
BUFx24, with an SRAM's clock buffer placed on the same spot beside it (the SRAM buffer is placed
beside the driver of the net it joins, here the root), so both drew from one stretch of the rails;
the SRAM buffers now stand 4 um from the driver (commit c5bc273, both grades). At the top the routed
repair's second round on the second pass was undone for 453 new routing violations and left two
pins over the slew limit; the top's repair may now take further rounds (commit d849054). The top's
spares on 13.824 um reached 16.8 um at repair buffers along the spine's south edge, so the top takes
the partition's 12.096 um grid (commit 17527b8). The tenth percentiles of ``make spare-slack`` on
this run (the west port 105.4 ps, the error counters 107.3 ps) would allow 14 um rather than 15 um
at the top; the reach stays as derived on run grade-1, and the specification (Speed grades) notes
the difference.
