clean-2: sign-off from a clean checkout with the partition's hold repair at its cause
====================================================================================

``make signoff`` ran on a fresh clone of commit 52dfa7c with an empty build folder (20:03 to 20:47
UTC). Against clean-1 it carries the partition's changes of run bank-hold-1 (each SRAM clocked from
the tree of the registers that drive it, scan chains kept within clock gate groups, a hold margin
of 12 ps and a timing repair on extracted wires after detailed routing), a hold margin of 12 ps at
the top, the layout check on the placed partition and the abstract study among the own checks.

.. code-block:: text

   FAIL  record       20 of 21 items passed
         fail cell_area_um2: 3464.6, recorded as 3688.4 (within 73.8)
   SIGNOFF FAIL kvsu_bank (not signed off): 28 passed; failed: record
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL kvsu (not signed off): 29 passed; failed: levels
   flat timing func SS: worst setup slack 34.6 ps
   flat timing func FF: worst hold slack 11.4 ps
   flat timing shift SS: worst setup slack 898.2 ps
   flat timing shift FF: worst hold slack 11.4 ps
   PASS own checks: 7 of 7

Every check of both levels passed but the partition's record, which compares the run's figures with
``runs/signoff.csv``. The hold repair took 2,361 cells out of the partition, so its cell area fell
by 6%, beyond the record's 2%. The top's levels check failed only because the partition's report
said FAIL. The recorded figures are renewed by the next run (``make signoff RECORD=1``), whose
figures this run predicts, since the flow repeats exactly.

Timing by class
---------------

The worst path of each clock group, per mode and corner, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - worst setup
     - worst hold
   * - ``kvsu_bank`` func SS
     - 8.6 ps, ``scan_en`` to an SRAM's chip enable
     - 33.9 ps, scan link between ``rd_data`` registers
   * - ``kvsu_bank`` func FF
     - 109.2 ps, the same
     - 14.3 ps, the same scan link
   * - ``kvsu_bank`` shift SS / FF
     - 3,678.8 / 3,797.3 ps, ``rd_data`` registers to their pins
     - 33.9 / 14.3 ps, the same scan link
   * - ``kvsu`` func SS, clk
     - 34.9 ps, ``u_axi.sync_value`` (axi_clk) to ``lead_ok``
     - 35.1 ps, scan link in ``u_east``
   * - ``kvsu`` func SS, axi_clk
     - 156.2 ps, ``scan_en`` to an AXI stage clock gate
     - 20.6 ps, ``readback_data`` (clk) to ``s_axi_rdata``
   * - ``kvsu`` func FF, clk / axi_clk
     - 226.6 / 276.0 ps
     - 11.3 ps, scan link in ``u_crossbar`` / 14.7 ps, scan link in ``u_axi``

The partition's setup is now set by the SRAMs' chip enable, which is held low from ``scan_en`` and
arrives with the port budget, since the SRAMs are clocked ahead of their registers on purpose. The
top's worst setup is the known crossing from ``u_axi.sync_value`` into the lead compare, where the
two clock trees share no cell and the derates act on about 480 ps of each. The worst hold paths at
both levels are now scan links and the clk to axi_clk read-back, all above the 8 ps uncertainty
with 11 to 34 ps to spare.

Clock latency and margins
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - clean-2
   * - partition latency / skew, slow corner
     - 232.7 / 19.1 ps
     - 239.4 / 30.4 ps
   * - top latency / skew, slow corner
     - 485.3 / 25.2 ps
     - 483.1 / 29.3 ps
   * - partition setup / hold at sign-off
     - 22.1 / 0.4 ps
     - 8.6 / 14.3 ps
   * - top setup / hold at sign-off
     - 46.8 / 4.7 ps
     - 34.9 / 11.3 ps
   * - flat timing, setup / hold (func)
     - 40.8 / 1.1 ps
     - 34.6 / 11.4 ps
   * - skew at the partition pins, slow corner
     - 31.4 ps
     - 36.0 ps (limit 44.4)

The hold repair aims at 12 ps at both levels. Sign-off read the partition's hold about 5 ps worse
than the flow, flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone,
and the partition's timing view reads hold at its pins up to 6.1 ps better than flat timing (run
base). With 12 ps in hand the least hold slack is 11.3 ps at the top alone and 11.4 ps flat.

A shallower partition tree was judged at the clock tree stage (run bank-hold-1) and not kept: with
100 um between buffers, or with the two largest buffers only, the latency fell by at most 13 ps,
as the long wires of the upper levels set it. The top's root buffers that delay axi_clk to meet
clk (15 of them) were aimed once at the mean arrival of the clk registers that exchange data with
axi_clk, in place of the mean of all clk registers, as the two trees are to be balanced at those
registers. Those registers came out 4 ps from the mean, so the layout did not change and the
script was not kept.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - clean-2
   * - partition hold buffers (placement, tree, global route, after routing)
     - 3,622 (49, 2,506, 1,067, none)
     - 1,264 (49, 837, 140, 238)
   * - partition cells placed / routed
     - 15,606 / 20,925
     - 15,606 / 18,564
   * - partition utilization, placed / routed
     - 51.7% / 54.6%
     - 51.7% / 53.8%
   * - top hold buffers (placement, tree, global route)
     - 5,082 (13, 1,836, 3,233)
     - 5,689 (29, 1,568, 4,092)

The top's hold buffers were traced to the pins they feed in the final layout of this run:
2,354 of them on 377 station registers that take the partitions' outputs, 957 on the 265 west port
registers, 718 on 131 paths from AXI stage registers into logic and 495 on the descriptor SRAMs'
data pins, and fewer than 300 on scan links. The west port registers take ``app_data`` with a
minimum input delay of 0 at the mean clock arrival, and are clocked about 30 ps after it, so their
buffers follow from the constraint. The hold repair at global route reached its least slack of
7.5 ps on a scan link early and then spent some 2,200 buffers on other ends between 7.5 and 12 ps.
Flat timing reads 54 to 115 ps of hold at the partitions' port groups (the abstract study), well
over the margin, so many of the station buffers serve the margin only. This class is open.

With the HB delay cells freed for the layout (the cell list bars every ``xp`` cell), the partition's
hold buffers at global route fell from 1,026 to 826, mostly HB1xp67. The gain was small and the
change was not kept.
