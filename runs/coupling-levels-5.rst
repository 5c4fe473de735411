coupling-levels-5: the coupling between the levels on release 1.6's layouts, both grades
========================================================================================

``make GRADE=1250 coupling-levels`` and ``make GRADE=1125 coupling-levels`` on the layouts of run
release-1.6 (commit 691f8ad, in the release's build folder, after the hand-off), from 01:10 UTC on
2026-12-28, 160 s each. The partitions' routed wires are placed into a copy of the routed top in
their four placements, the whole is extracted, and both levels are timed flat on it against each
level extracted alone, with the router's extraction. The merge's, extraction's and split's checks
passed at both grades (14 and 22 nets couple to the other level).

.. code-block:: text

   coupling levels table: 888.9 ps setup: worst 79.2 ps alone, 79.7 ps merged; largest loss at one endpoint -19.85 ps (g_station[2].u_read.beat_data[209]$_DFF_P_/D)
   coupling levels table: 888.9 ps hold: worst 6.0 ps alone, 6.0 ps merged; largest loss at one endpoint -1.47 ps (u_bank1/g_subbank[2].u_subbank.read_data[128]$_DFF_P_/SI)
   coupling levels table: 800 ps setup: worst 20.9 ps alone, 18.7 ps merged; largest loss at one endpoint -15.85 ps (g_station[2].u_read.beat_data[209]$_DFF_P_/D)
   coupling levels table: 800 ps hold: worst 2.0 ps alone, 0.1 ps merged; largest loss at one endpoint -1.93 ps (st_val1_data[227])

.. list-table:: Worst slack of each group of nets, alone and merged, setup, ps
   :header-rows: 1

   * - group
     - 1.125 GHz
     - 1.25 GHz
   * - top read data over the partitions
     - 274.1 / 267.9
     - 167.9 / 163.5
   * - top east streams
     - 133.2 / 134.7
     - 134.4 / 136.4
   * - top, other nets over the partitions
     - 170.9 / 162.6
     - 96.4 / 91.3
   * - partitions, worst of the four
     - 88.9 / 88.4
     - 42.6 / 41.1
   * - all endpoints
     - 79.2 / 79.7
     - 20.9 / 18.7

At 1.125 GHz the coupling between the levels moves the worst slack by +0.5 ps for setup and 0.0 ps
for hold, well inside the grade's sign-off slack (flat +84.2 / +6.5 ps), so it is not a miss. At
1.25 GHz it moves them by -2.2 and -1.9 ps. The hold loss lies at the east stream outputs, whose
flat hold already misses by 3.0 ps at sign-off (run release-1.6), so the coupling deepens that miss
by up to 1.9 ps; the setup loss stays inside the flat setup slack of +20.4 ps. The largest losses at
one endpoint, 19.9 and 15.9 ps at a read station's beat register, lie on paths that keep over
160 ps. The method leaves out the coupling's switching (it is timed as grounded capacitance, once)
and the top's wires that do not cross a partition.
