release-1.3: the new base revision of both levels, first build
===============================================================

This build passed every check that release 1.3 asks for, but missed the buses' coupling bound by
59.8 ps at 31 endpoints. The flow's second routing pass for that bound came after it (run record
coupling-bound-1), and release 1.3 is the later run release-1.3c of commit e4ff983 (run record
release-1.3c). The figures below are this build's.

``make signoff RECORD=1`` and then ``make handoff`` ran on a fresh clone of commit 3bcb925, with
the lock's folder beside it and an empty build folder (11:31 to 12:22 UTC). The run built both
levels from synthesis to GDS, ran the sign-off command on each, flat timing and the project's own
checks, renewed the recorded sign-off figures (``runs/signoff.csv``, ``runs/latency.rst``), and
wrote the hand-off views. Two earlier runs of the release were stopped or failed: release-1.3a
(commit d6682d3) failed the partition's sign-off on its port budgets, which still gave a minimum
input delay of 0, and on its supply drop (0.528% at four SRAM clock buffers side by side);
release-1.3b (commit f918ccf) passed both levels' sign-off and flat timing but failed two of the
own checks, the skew at the partition pins (a register of ``u_bank0`` 46.4 ps from the mean, limit
44.4 ps, as ``u_bank0``'s pin came 35 ps before ``u_bank3``'s) and the abstract study (the view read
``u_bank1``'s append inputs 12.6 ps better than flat timing, over the setup margin of 10 ps). Commit
3bcb925 mended both, and this run is on a commit that holds it.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 13.0 ps
   flat timing func FF: worst hold slack 8.4 ps
   flat timing shift SS: worst setup slack 919.1 ps
   flat timing shift FF: worst hold slack 8.4 ps
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   NOTE VDD: partition 0.352% + top 1.544% = 1.896% (at most 2.5%)
   NOTE VSS: partition 0.231% + top 1.753% = 1.984% (at most 2.5%)
   NOTE SS: ... 4976 registers at the partition pins, the farthest 27.1 ps off (u_bank1/u_read_select.rd_data[123]$_DFF_P_), limit 44.4 ps
   PASS the partition abstract is valid in all four placements
   PASS own checks: 7 of 7

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run release-1.2)
     - release 1.3 (this run)
   * - partition setup / hold, sign-off
     - +61.7 / +12.9 ps
     - +57.6 / +11.1 ps
   * - top setup / hold, sign-off
     - +53.2 / +5.2 ps (ECO'd top)
     - +52.1 / +8.5 ps
   * - flat timing, func setup / hold; shift setup / hold
     - +53.2 / +5.2; +772.8 / +5.2 ps
     - +13.0 / +8.4; +919.1 / +8.4 ps
   * - register means, ``clk`` / ``axi_clk``, slow corner (sign-off)
     - 436.0 / 434.4 ps (1.6 apart)
     - 422.6 / 427.7 ps (5.1 apart)
   * - register means, ``clk`` / ``axi_clk``, fast corner (sign-off)
     - 274.4 / 257.4 ps (17.0 apart)
     - 265.4 / 271.7 ps (6.3 apart)
   * - hold buffers, partition / top
     - 721 / 1,528
     - 463 / 1,816 (183 of them on the top's nets into the partitions)
   * - the top's repair cells (``make cell-census``)
     - 12,270 (run clean-4)
     - 5,296: 3,627 slew and load buffers, 176 rebuffers, 1,038 output and 349 input port buffers,
       80 remapped and 26 wire cells
   * - cells, partition / top's own, synthesized (routed)
     - 12,742 / 16,178 (15,987 / 31,254)
     - 12,751 / 16,206 (15,712 / 24,670)
   * - power at the workload, top with partitions / top's own cells
     - 298.18 / 21.40 mW
     - 295.98 / 18.91 mW (estimates)
   * - static drop, partition + top, VDD / VSS
     - 1.82% / 2.08%
     - 1.896% / 1.984% (estimates)
   * - skew at the partition pins, slow corner
     - 28.2 ps
     - 27.1 ps
   * - SLVT share of the unit
     - 4.6%
     - 4.0%
   * - partition utilization, placed (routed)
     - 51.3% (52.3%)
     - 51.3% (52.2%)

The studies (``make cell-census``, ``coupling``, ``coupling-timing``, ``partition-inputs``) read
this run's layouts and sign-off outputs after it.

.. list-table:: Coupling of the top's buses, sign-off's extraction (``make coupling``)
   :header-rows: 1

   * - bus
     - share of coupling, release 1.2
     - share, release 1.3
     - nets over 0.5, release 1.3
   * - read data to the crossbar
     - 0.599
     - 0.443
     - 2,233 of 6,500
   * - append broadcast
     - 0.298
     - 0.447
     - 865 of 5,074
   * - east streams
     - 0.614
     - 0.502
     - 1,856 of 5,458
   * - descriptor dispatch
     - 0.467
     - 0.487
     - 289 of 972
   * - AXI
     - 0.552
     - 0.453
     - 310 of 468
   * - clock nets
     - 0.244
     - 0.249
     - 25 of 914
   * - all nets
     - 0.534
     - 0.459
     - 8,505 of 26,275

The flow's extraction reads the shares lower (read data 0.269, all nets 0.299), as it keeps fewer
small couplings apart; both are given, since sign-off's is the one the timing sign-off reads. The
spaced long runs took the read data's share down by a quarter and the east streams' by a fifth.
The append broadcast's rose, its nets no longer split by the rule's buffers.

The coupling bound (``make coupling-timing``) is met for hold and missed for setup:

.. code-block:: text

   coupling timing func SS, coupling x2: worst setup slack -59.8 ps
   coupling timing func FF, coupling x0: worst hold slack 5.7 ps

Of the 31 endpoints under zero with the coupling doubled, 16 are east stream outputs
(``st_key0_data``, worst -59.8 ps), 4 the sequencer's port address, 3 AXI read data, 5 scan ports in
functional mode and 3 in the append stations. Release 1.2 missed the same bound by 57.2 ps at one
path, the reset's recovery, and met hold with it by 0.9 ps. This is listed as a miss.

``make partition-inputs`` reads the partition's inputs again on this layout: flat timing less the
partition alone, with its minimum input delays, is at least +5.7 ps on the descriptor and scan
inputs, and -1.3 ps on the append inputs (``u_bank3/app_data[110]``) and -0.6 ps on the reset: there
the partition alone assumes up to 1.3 ps more hold than the top gives. Flat hold is met in both
modes (+8.4 ps), which is the check of it.

The worst flat setup path is an east stream output, timed against the mean arrival of both
levels' registers (+13.0 ps); the top alone reads it at +52.1 ps, against the top's mean.

``make check-cases`` was run whole on this run's build folder afterwards, from a checkout of
8300e1e in the run's own folder (no flow stage was rerun; 12:33-12:35 UTC): 16 of the 17 cases
failed their checks as they should, ``case-eco-start``, ``case-eco-plan`` and
``case-bench-clear-both-edges`` on this run's routed top among them. ``case-layout-crowded`` stopped in
its own script before the check ran: it asked for a BUFx24f cell, which the kit does not have. With
the case mended (6b9f763) it fails the layout check as it should (placed utilization 56.3%, more
than 2.0 points from 52%). An earlier attempt, run from another checkout against this run's build
folder, made make take the flow's stages for out of date and rerun synthesis to the clock tree
stage before it was stopped at the global route; the rerun stages came out with the checksums that
this run had recorded for them, and the routed databases, sign-off outputs and hand-off views,
written before it, were not touched.

