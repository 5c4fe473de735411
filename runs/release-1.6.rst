release-1.6: release 1.6, the 1.125 GHz grade signed off, the 1.25 GHz grade not
===================================================================================

``make signoff RECORD=1`` on a clean checkout of commit 691f8ad, with the lock beside it, from 21:43
UTC on 2026-12-27 to 00:23 on 2026-12-28 (both grades side by side, the sign-off runs one at a
time), then ``make handoff``. The commit holds the mended AXI response valids and descriptor queue
(run mend-1), so both grades' tops were built again from RTL; the partition's RTL did not change,
and both partitions' DEFs equal release 1.5's bit for bit (``926d5947...`` and ``f81b0174...``). An
earlier start of the same run at commit 39a5710 was stopped after eight minutes, before any
sign-off, when the spare check on a build of the same RTL found the tops' spare counts moved with
their new placements (commit 691f8ad renews the plan).

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   1.125 GHz  flat timing func +84.2 / +6.5 ps, shift +923.9 / +6.5 ps; PASS own checks: 8 of 8
   1.25 GHz   flat timing func +20.4 / -3.0 ps, shift +909.5 / +1.7 ps; FAIL own checks: 1 of 8 failed
   FAIL flat timing func FF: hold slack is negative
   FAIL u_bank0 scan: the abstract reads setup 24.3 ps better than flat timing, over the 15 ps margin
   FAIL u_bank2 scan: the abstract reads setup 18.5 ps better than flat timing, over the 15 ps margin

The 1.125 GHz grade is signed off: both levels pass the sign-off command, flat timing passes in both
modes and all eight own checks pass, the skew at the partition pins (23.1 ps at the slow corner
against 44.4 ps) and the abstract study among them, which release 1.5 had failed. The 1.25 GHz grade
is not: its levels pass the sign-off command, but flat hold misses by 3.0 ps and the abstract study
fails.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz
     - 1.25 GHz
   * - top setup / hold, sign-off
     - +90.6 / +6.5 ps
     - +36.0 / +10.9 ps
   * - partition setup / hold, sign-off
     - +86.0 / +12.0 ps
     - +34.6 / +8.2 ps
   * - power at the workload
     - 297.07 mW (release 1.5: 296.46)
     - 330.94 mW (1.114 times)
   * - drop, partition / top / sum, worst rail
     - 0.286% / 1.756% / 1.998% (VSS)
     - 0.397% / 1.652% / 2.048% (VSS)
   * - SLVT share, unit / partition / top
     - 4.1% / 3.5% / 5.4%
     - 6.5% / 5.4% / 9.2%
   * - register means of the top's clk / axi_clk, slow and fast corner
     - 391.7 / 389.3, 249.7 / 239.7 ps
     - 395.8 / 397.1, 261.4 / 247.3 ps
   * - the partitions' registers, flat mean, slow and fast corner
     - 382.5, 248.4 ps
     - 416.5, 280.8 ps
   * - skew at the partition pins, farthest from the mean, slow / fast
     - 23.1 / 16.3 ps (limit 44.4)
     - 31.6 / 30.1 ps (limit 40.0)
   * - coupling bound, setup doubled / hold left out
     - +24.6 / -7.9 ps
     - +8.6 / +4.6 ps
   * - crossing hold, axi_clk to clk / clk to axi_clk
     - 52.2 / 23.1 ps
     - 29.9 / 26.4 ps
   * - top's cells: repair / hold / clock tree
     - 5,569 / 3,703 / 944
     - 5,279 / 2,651 / 892
   * - spares, partition / top; reach
     - 2,304 / 3,692; 16.4 / 20.0 um
     - 3,635 / 7,651; 12.9 / 14.0 um
   * - partition inputs, least hold left over the minimum input delay
     - -6.3 ps at the scan inputs, others 6.8 ps or more
     - -4.1 ps (reset), -2.6 ps (append descriptors), -1.5 ps (append data)

The clock means, the coupling bound, the crossing hold, the cell counts and the partition inputs
come from ``make clock-figures``, ``coupling-timing``, ``grade-reading``, ``cell-census`` and
``partition-inputs`` run on this run's sign-off outputs after it.

Both 1.25 GHz misses come from one offset. The tree's balance before routing expected the
partitions' registers at 380.4 / 251.0 ps and the top's ``clk`` registers at 396.2 / 258.2 ps (slow
/ fast), with the partitions' routed growth taken as 5.5 / 2.8 ps from run grade-6's layout. Routed,
the top's registers came where expected and the partitions' 36.1 / 29.8 ps later: the partitions'
registers arrive 20.7 ps after the top's ``clk`` registers at the slow corner and 19.4 ps at the
fast one (release 1.5: 1.0 ps before and 15.1 ps after). Flat hold fails at six east stream outputs
(``st_key1_data[13]`` and its neighbours, from a ``u_east`` register through an inverter and the
port buffer). Their minimum output delay is taken from the mean register arrival, which flat timing
reads over the partitions' registers as well (the paths' required time starts at 290.5 ps) and
sign-off of the top alone over the top's own (255.9 ps at the fast corner), so flat timing moves the
ports' hold requirement later by the offset. The abstract study's scan group reads setup through the
abstract 24.3 and 18.5 ps better than flat at ``u_bank0`` and ``u_bank2``. The same offset leaves
the partitions' append, append descriptor and reset inputs with 1.5 to 4.1 ps less hold than their
minimum input delays assume; flat timing covers those paths and meets them. At 1.125 GHz the offset
has the other sign (the partitions 9.2 and 1.3 ps before the top's registers), and the partitions'
scan inputs keep 6.3 ps less hold than their 45 ps delay assumes.

The aims: the coupling bound is met at 1.25 GHz for the first time (+8.6 / +4.6 ps) and at 1.125 GHz
for setup (+24.6 ps), while hold with the coupling left out misses by 7.9 ps at ``scan_in[35]`` into
a queue entry register. The top's register means of ``clk`` and ``axi_clk`` lie within 2.4 ps at the
slow corner at both grades and 10.0 and 14.1 ps apart at the fast one (aim 8 ps), as the trim after
routing, which only swaps threshold voltages, meets the slow corner alone. ``clk``'s tree at the
slow corner, 391.7 ps at 1.125 GHz, stays under release 1.2's 436.0 ps. The top's repair cells,
5,569, stay under 6,135; its hold buffers rose from 1,928 to 3,703 at 1.125 GHz, most of them on
partition outputs (1,202) and the AXI slave's outputs (679).

``RECORD=1`` renewed ``runs/signoff.csv``, ``runs/latency.rst`` and ``runs/latency_1250.rst``. The
latency reports name the commit "with uncommitted changes": the change is ``runs/signoff.csv``,
which the same run had just renewed. The coupling between the levels was measured afterwards on the
same layouts (run coupling-levels-5).
