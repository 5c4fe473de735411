grade-4: the 1.25 GHz grade signed off at both levels
=====================================================

The grade's plan with the clock trees' leaves at the usual spacing and the roots' delay chains
spaced (commit 2cedde3, in a fresh clone: flow 05:45 to 06:10 UTC, then
``make GRADE=1250 signoff-grade RECORD=1``, 06:10 to 07:15 UTC; the recorded figures stayed in the
clone). Both levels of the grade pass the sign-off command; flat timing misses hold by 0.1 ps, and
one own check, the abstract study, fails.

.. code-block:: text

   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 11.7 ps
   flat timing func FF: worst hold slack -0.1 ps
   flat timing shift SS: worst setup slack 936.7 ps
   flat timing shift FF: worst hold slack -0.1 ps
   coupling timing func SS, coupling x2: worst setup slack 3.3 ps
   coupling timing func FF, coupling x0: worst hold slack 1.0 ps
   FAIL own checks: 1 of 8 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run grade-3
     - this run
   * - top setup / hold, sign-off
     - +12.9 / +9.7 ps
     - +18.0 / +9.9 ps
   * - top clock skew / port skew / clock slew
     - 95.6 / 69.2 / 80.0 ps
     - 27.9 / 18.4 / 29.3 ps
   * - flat timing, func setup / hold
     - +8.5 / -7.2 ps
     - +11.7 / -0.1 ps
   * - coupling bound, setup doubled / hold left out
     - -72.5 / -2.3 ps
     - +3.3 / +1.0 ps
   * - coupling bound before the second pass, the flow's extraction
     - -70.7 ps
     - -47.6 ps
   * - skew at the partition pins, slow corner (limit 40.0 ps)
     - 43.3 ps
     - 38.6 ps
   * - power at the workload, top with partitions
     - 331.09 mW
     - 330.56 mW (1.114 times run grade-1125-2's 296.70 mW)
   * - drop, partition / top / sum, worst rail
     - 0.397% / 1.521% / 1.917%
     - 0.397% / 1.521% / 1.917%
   * - SLVT share, unit / partition / top
     - 6.0% / 5.4% / 7.4%
     - 6.2% / 5.4% / 8.1%
   * - top's cells: repair / hold / clock tree (run grade-1125-2: 5,970 / 2,114 / 886)
     -
     - 6,047 / 2,452 / 903

The register means of ``clk`` and ``axi_clk`` (``make clock-figures``, sign-off's parasitics) lie
0.7 ps apart at the slow corner (461.6 and 462.3 ps) and 6.0 ps at the fast one (297.4 and 303.4 ps),
and hold between the clocks keeps 34.8 ps from ``axi_clk`` to ``clk`` and 51.4 ps the other way
(``make grade-reading``).
The top's hold buffers serve the partitions' outputs (936, against 123 at 1.125 GHz) and the
``app_data`` inputs (844) most, as the grade's top repairs hold after routing to 12 ps.

The coupling bound is met, but only with the second pass's sizing of 300 cells: before it the
flow's extraction read -47.6 ps (run grade-1: -92.6 ps), and the flow reads doubled coupling more
kindly than sign-off. The fixes before routing halved the miss; they do not meet the bound alone.

Three faults remain, each with one cause.

* Flat hold misses by 0.1 ps at ``u_west.beat_data[176]``, and the abstract study finds ``u_bank0``
  and ``u_bank2``'s port registers clocked 43.6 and 42.7 ps ahead of the top's registers at the slow
  corner, over the 40.0 ps bound. The partitions' registers are clocked 36 ps before the top's
  (means 425.6 and 461.6 ps at the slow corner), so flat timing counts the input budgets from a
  register nearer the partitions', and the west port's inputs lose about that much hold against the
  top alone (+9.9 ps). The balance of the partitions' clock against the top's, whose growth figures
  were derived at 1.125 GHz (``CLOCK_GROWTH``), is to be derived again on this layout.
* The abstract study counts 63 to 65 router markers over each partition: the top's M8 straps every
  4.32 um are 0.432 um apart, where the router's rules ask 1.0 um between wires over 1 um wide on
  a parallel run over 1.8 um (164 markers, all on M8 between VDD and VSS). The sign-off decks do
  not hold that rule, so sign-off's routing and DRC checks passed. The straps are to be set apart
  by 1.0 um, at a pitch of 5.76 um or wider.
* The abstract reads the scan inputs' hold of ``u_bank1`` and ``u_bank3`` 12.5 and 13.1 ps better
  than flat timing, over the 6 ps margin that the study takes from the top's repair settings.

Not run on this layout: the coupling bound's reading before the second pass at sign-off, and the
hand-off.
