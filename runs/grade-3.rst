grade-3: the 1.25 GHz grade with grade-2's faults mended
========================================================

The grade's plan with the three fixes of run grade-2 (commit 17527b8 and c5bc273: the SRAM clock
buffers 4 um from their driver, further rounds of the top's routed repair, the top's spares on the
12.096 um grid), built in a fresh clone (04:28 to 04:54 UTC) and signed off whole
(``make GRADE=1250 signoff-grade``, 05:05 to 05:58 UTC, the spare plan of commit 65a7661 copied in).
The run's sign-off runs had no recorded figures yet, so each failed its record check, and the top's
levels check failed on the partition's verdict.

.. code-block:: text

   SIGNOFF FAIL kvsu_bank_1250 (not signed off): 28 passed; failed: record
     error run: runs/signoff.csv has no row for kvsu_bank_1250: run once with --record, and commit it
   SIGNOFF FAIL kvsu_1250 (not signed off): 27 passed; failed: clocks, levels, record
     fail slew/func/TT: 80.02 ps (at most 60), u_reset.core_stage_n$_DFF_P_/CLK; 7 of 6376 pins over
     fail kvsu_bank: build/signoff/kvsu_bank_1250/report.json says FAIL
   flat timing func SS: worst setup slack 8.5 ps
   flat timing func FF: worst hold slack -7.2 ps
   flat timing shift SS: worst setup slack 895.0 ps
   flat timing shift FF: worst hold slack -7.2 ps
   FAIL SS: 62 of the 1244 registers at the u_bank1 pins lie more than 40.0 ps from the mean arrival
   coupling timing func SS, coupling x2: worst setup slack -72.5 ps
   coupling timing func FF, coupling x0: worst hold slack -2.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold, sign-off
     - +34.6 / +8.2 ps
     - +12.9 / +9.7 ps
   * - power at the workload
     - 74.18 mW
     - 331.09 mW with the partitions (1.116 times run grade-1125-2's 296.70 mW)
   * - static drop, worst rail
     - 0.397% (grade-2: 0.546%)
     - 1.521% (VSS), 1.917% summed with the partition's
   * - clock skew / port skew / clock slew at the registers
     - 19.7 / 11.9 / 34.2 ps
     - 95.6 / 69.2 / 80.0 ps
   * - SLVT share
     - 5.4%
     - 7.4% (6.0% of the unit)
   * - spares, reach
     - 3,635, 12.9 um (R = 13 um)
     - 7,748, 14.7 um (R = 15 um)
   * - placed utilization
     - 52.6%
     -

The three faults of run grade-2 are gone: the partition's drop fell to 0.397%, no pin is over its
slew or capacitance limit at either level, and the top's spares reach 14.7 um. The own checks pass
but for the skew at the partition pins (43.3 ps against 40.0 ps at the slow corner), and flat hold
fails by up to 7.2 ps at six top input registers (``app_data`` and ``cmd_*`` into the west port),
whose clock arrives 59 ps after the register that the input delays count from. Both, and the clock
slew over 60 ps, come from the top's clock tree: its skew grew from 20 ps (run grade-1) to 96 ps.
Spaced, the leaf nets went round, one of them on M7 across 54 um with 24 registers, and their
registers' clocks came late and slow. The leaves lose the spacing for run grade-4.

The coupling bound is not met: -72.5 ps for setup, worse than run grade-1's -53.7 ps, and -2.3 ps for
hold. The worst paths run from ``axi_clk`` registers into ``clk`` ones, where with the coupling
doubled ``axi_clk``'s tree reached the launch register at 620 ps and ``clk``'s the capture register
at 477 ps, and into a read station. ``axi_clk``'s root delay chain, which carries much of that
difference, was not spaced; run grade-4 spaces it. This is the bound's second attempt (spacing
before routing), after coupling-estimate-1.

``make partition-inputs`` on this top, with sign-off's parasitics, gives every group of partition
pins at least 20.6 ps of hold above what the partition alone assumes with the grade's minimum input
delays, so they stand.
