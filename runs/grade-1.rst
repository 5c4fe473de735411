grade-1: the 1.25 GHz grade with the 1.125 GHz settings
=======================================================

The first layout of the 1.25 GHz grade: both levels built by the 1.125 GHz grade's flow with the
grade's period (commit 4b5ef81, ``make GRADE=1250 kvsu-final`` in a clone, 02:26 to 02:43 UTC),
to learn where the flow alone leaves the grade. It ran beside the reading of release 1.4 at 800 ps
(run trial-800) and before the plan was reviewed, so it tested no part of the plan. Sign-off ran
on it in parts (timing and electrical at both levels, power and ir, and a whole run of the
partition), and flat timing, the coupling bound, the partition's inputs and the units' slack were
read from those runs.

Synthesis met 800 ps by its own estimate at both levels, with 12,760 cells in the partition and
16,062 at the top, within 0.3% of the 1.125 GHz netlists. The flow's repairs closed both levels:
sign-off's timing passed at both, and flat timing met in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold, sign-off, worst mode and corner
     - +29.9 / +11.3 ps
     - +45.1 / +4.6 ps
   * - cells routed (spares in) / SLVT share
     - 18,560 / 4.1%
     - 28,735 / 8.4%
   * - power at the workload (the grade's macro estimates)
     - 74.05 mW (release 1.4: 66.74)
     - not read: the top's power run had no partition run to take the partitions' power from
   * - static drop
     - 0.314%
     - not read, as above

.. code-block:: text

   flat timing func SS: worst setup slack 48.4 ps
   flat timing func FF: worst hold slack 3.7 ps
   flat timing shift SS: worst setup slack 904.1 ps
   flat timing shift FF: worst hold slack 6.9 ps
   coupling bound: worst setup slack -92.6 ps with coupling x2 before sizing
   coupling bound: worst setup slack 29.7 ps with coupling x2 after sizing 356 cells; 11 ends could not gain
   coupling timing func SS, coupling x2: worst setup slack -53.7 ps
   coupling timing func FF, coupling x0: worst hold slack -2.2 ps

The coupling bound is missed, after the second pass had sized 356 cells, at six endpoints: a scan
input's net to ``u_bank3/scan_in[4]`` (-53.7 ps, 49% of the path in the wire), another into a read
station's SI pin (-24.0 ps, 38%), the AXI read data from an error counter (-16.6 ps, a path from
``clk`` to ``axi_clk`` whose launch clock read 54 ps later than the capture clock with the coupling
doubled on both trees), and two bits of the append broadcast (-12.8 and -4.1 ps). The hold half
misses by 2.2 ps at ``u_west.command_operand[2]``, a command input whose port net's coupling had
lengthened its hold. The east streams (+19.0 ps) and the read data meet the bound here.

On this top the partition's inputs give less hold than the partition alone assumes in four groups
(``make partition-inputs``): the earliest arrivals less 6 ps give 8, 10, 13, 16 and 34 ps against
15, 12, 22, 30 and 45 ps. ``make spare-slack`` gives the tenth percentiles from which the grade's
reach is derived (specification, Speed grades): 85.2 ps for the append buffer's entry state in the
partition and 113.9 ps for the west port at the top.

What followed: the plan of the specification's Speed grades section, reviewed (rows G1 to G11),
with spacing before routing against the coupling bound, a larger hold margin at the grade's top,
the partition's minimum delays by grade, the denser M8 and the spares' grids (run grade-2).
