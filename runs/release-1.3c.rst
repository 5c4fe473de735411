release-1.3c: release 1.3, with the top's second routing pass
==============================================================

``make signoff RECORD=1`` and then ``make handoff`` ran on a fresh clone of commit e4ff983, with the
lock's folder beside it and an empty build folder (15:59:58 to 16:57:04 UTC on 2026-12-26). The run
built both levels from synthesis to GDS, the top with its second routing pass for the buses'
coupling bound (specification, Bus routing; run record coupling-bound-1), ran the sign-off command
on each, flat timing and the project's own checks, renewed the recorded sign-off figures
(``runs/signoff.csv``, ``runs/latency.rst``), and wrote the hand-off views. Commit e4ff983 differs
from release-1.3's commit 3bcb925 in the top's flow (the second pass), the bad-input case of the
crowded placement, the ECO flow's start checksum, run records and documents; the RTL, the bench, the
constraints and the partition's flow are the same, and so are the partition's sign-off figures.

Two earlier starts of this run did not finish and gave no figure. The first (15:24 UTC) was stopped,
because a ``make kvsu-final`` run in the same checkout beside it had made the top's sign-off read
the layout of the first routing pass. The second (15:39 UTC) was cut off by a stop of the machine
during the partition's sign-off. The run above started again from an empty build folder, with
nothing else running in its checkout.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 63.8 ps
   flat timing func FF: worst hold slack 9.0 ps
   flat timing shift SS: worst setup slack 901.5 ps
   flat timing shift FF: worst hold slack 9.0 ps
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   NOTE VDD: partition 0.352% + top 1.544% = 1.896% (at most 2.5%)
   NOTE VSS: partition 0.231% + top 1.753% = 1.984% (at most 2.5%)
   NOTE SS: ... 4976 registers at the partition pins, the farthest 27.8 ps off (u_bank1/u_read_select.rd_data[123]$_DFF_P_), limit 44.4 ps
   PASS the partition abstract is valid in all four placements
   PASS own checks: 7 of 7

The top's second pass, from its logs:

.. code-block:: text

   coupling bound: worst setup slack 46.0 ps with coupling x2 after sizing 318 cells; 8 ends could not gain
   coupling bound: 318 cells sized on the global route, 0 left out

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's first build (run release-1.3)
     - release 1.3 (this run)
   * - partition setup / hold, sign-off
     - +57.6 / +11.1 ps
     - +57.6 / +11.1 ps
   * - top setup / hold, sign-off
     - +52.1 / +8.5 ps
     - +66.9 / +9.0 ps
   * - flat timing, func setup / hold; shift setup / hold
     - +13.0 / +8.4; +919.1 / +8.4 ps
     - +63.8 / +9.0; +901.5 / +9.0 ps
   * - register means, ``clk`` / ``axi_clk``, slow corner (sign-off)
     - 422.6 / 427.7 ps (5.1 apart)
     - 426.4 / 424.0 ps (2.4 apart)
   * - register means, ``clk`` / ``axi_clk``, fast corner (sign-off)
     - 265.4 / 271.7 ps (6.3 apart)
     - 269.7 / 270.1 ps (0.4 apart)
   * - hold buffers, partition / top
     - 463 / 1,816
     - 463 / 1,816 (183 of them on the top's nets into the partitions)
   * - the top's repair cells (``make cell-census``)
     - 5,296
     - 5,300: 3,628 slew and load buffers, 176 rebuffers, 1,038 output and 349 input port buffers,
       80 remapped and 29 wire cells; the second pass resized 318 cells and added none
   * - cells, partition / top's own, synthesized (routed)
     - 12,751 / 16,206 (15,712 / 24,670)
     - 12,751 / 16,206 (15,712 / 24,674)
   * - power at the workload, top with partitions / top's own cells
     - 295.98 / 18.91 mW
     - 296.05 / 18.98 mW (estimates)
   * - static drop, partition + top, VDD / VSS
     - 1.896% / 1.984%
     - 1.896% / 1.984% (estimates)
   * - skew at the partition pins, slow corner
     - 27.1 ps
     - 27.8 ps
   * - SLVT share of the unit
     - 4.0%
     - 4.0% (partition 3.7%, top 4.9%)
   * - partition utilization, placed (routed)
     - 51.3% (52.2%)
     - 51.3% (52.2%)

The means are sign-off's (``clock_arrival_CLOCK_func_CORNER_ns``). The top's own power is the sum of
the total power of every instance in sign-off's power report of the top that is not a partition or
an SRAM macro. The studies (``make cell-census``, ``clock-figures``, ``coupling``,
``coupling-timing``, ``partition-inputs``) read this run's layouts and sign-off outputs after it
(17:01 to 17:03 UTC).

.. list-table:: Coupling of the top's buses, sign-off's extraction (``make coupling``)
   :header-rows: 1

   * - bus
     - share of coupling, release 1.2
     - share, first build of 1.3
     - share, this run
     - nets over 0.5, this run
   * - read data to the crossbar
     - 0.599
     - 0.443
     - 0.442
     - 2,205 of 6,504
   * - append broadcast
     - 0.298
     - 0.447
     - 0.444
     - 864 of 5,073
   * - east streams
     - 0.614
     - 0.502
     - 0.508
     - 1,868 of 5,458
   * - descriptor dispatch
     - 0.467
     - 0.487
     - 0.481
     - 283 of 972
   * - AXI
     - 0.552
     - 0.453
     - 0.427
     - 296 of 468
   * - clock nets
     - 0.244
     - 0.249
     - 0.252
     - 26 of 914
   * - all nets
     - 0.534
     - 0.459
     - 0.458
     - 8,430 of 26,279

The flow's extraction reads the shares lower (read data 0.267, all nets 0.298). The second pass
sizes drivers and leaves the shares where the first build had them; it does not move wires apart.

The coupling bound (``make coupling-timing``):

.. code-block:: text

   coupling timing func SS, coupling x2: worst setup slack -3.9 ps
   FAIL coupling timing: setup missed by 3.9 ps with coupling x2
   coupling timing func FF, coupling x0: worst hold slack 6.3 ps

One endpoint misses, ``g_station[0].u_read.beat_data[27]``, the read data bit from ``u_bank0``
through two INVx1 rebuffers that run r27 left at the same slack; the first build missed the bound at
31 endpoints by up to 59.8 ps. This run's top equals run r27's in these figures. The bound stays a
listed miss.

``make partition-inputs`` reads the partition's inputs on this layout: flat timing less the
partition alone, with its minimum input delays, is at least +4.1 ps on the append inputs
(``u_bank3/app_data[110]``), +3.6 ps on the reset, +4.5 ps on the scan inputs, +11.3 and +13.5 ps on
the two descriptor inputs. The first build's undercut of up to 1.3 ps on the append inputs and
0.6 ps on the reset does not recur on this layout; the budgets still rest on run r12 less 6 ps.

The worst flat setup path is again an east stream output (from ``u_east.g_stream[0].data[1]``),
+63.8 ps against the mean arrival of both levels' registers; the second pass sized the weak
drivers on those outputs.

The ECO flow's start checksum (``eco/start.sha256``) now names this run's routed top. With it,
``make check-cases`` ran whole on this run's build folder from the run's own checkout (17:05:51 to
17:07:09 UTC; no flow stage ran again): all 17 cases failed their checks as they should, the
crowded placement (placed utilization 56.3%) and ``case-eco-start``, ``case-eco-plan`` and
``case-bench-clear-both-edges`` on this run's routed top among them. ``case-coupling-timing``
writes the study's log under the same name, so ``make coupling-timing`` was run once more after it
and gave the figures above again. The README's picture was drawn from this run's layouts by
``make kvsu-overview-picture``.

The hand-off holds the budgets manual of commit e4ff983, whose table of minimum input delays gave
the first derivation (run r1 less 12 ps) and not the delays that the partition's constraints and
views carry (run r12 less 6 ps). The views are right; the manual was corrected after this run
(design review E10), and the hand-off's copy is to be replaced by the corrected one.
