coupling-levels-4: the coupling between the levels on release 1.5's 1.25 GHz layouts
=====================================================================================

``make GRADE=1250 coupling-levels`` on the layouts of run release-1.5b (commit 24f4883, in the
release's build folder, run after the hand-off from commit 3d39961, whose changes touch neither
the layouts nor the study), at 800 ps, as in run coupling-levels-3. The partitions' routed wires
are placed into a copy of the routed top in their four placements, the whole is extracted, and
both levels are timed flat on it against each level extracted alone. The merge's, extraction's and
split's checks passed.

.. code-block:: text

   coupling levels table: 800 ps setup: worst 30.4 ps alone, 32.5 ps merged; largest loss at one endpoint -15.58 ps (g_station[0].u_read.beat_data[208]$_DFF_P_/D); 25708 of 60480 endpoints lose 0.5 ps or more
   coupling levels table: 800 ps hold: worst 11.7 ps alone, 11.5 ps merged; largest loss at one endpoint -1.78 ps (st_key0_data[14]); 2762 of 60476 endpoints lose 0.5 ps or more

.. list-table:: Worst slack through the nets of each group, alone and merged, ps
   :header-rows: 1

   * - group
     - nets
     - setup alone / merged
     - hold alone / merged
   * - top read data over the partitions
     - 9
     - 252.0 / 242.7
     - 117.2 / 119.0
   * - top east streams
     - 5
     - 35.0 / 37.1
     - 41.3 / 39.6
   * - top, other nets over the partitions
     - 31
     - 107.8 / 105.4
     - 82.1 / 82.5
   * - u_bank0 / u_bank2, nets under the top's wires
     - 7,415 / 7,289
     - 44.0 / 41.1, 44.0 / 41.4
     - 13.2 / 13.9, 13.2 / 13.7
   * - all endpoints
     - 60,480
     - 30.4 / 32.5
     - 11.7 / 11.5

The largest loss, 15.6 ps at a read station's beat register, lies on a path that keeps over 240 ps,
and the worst slack of both levels changes by +2.1 ps for setup and -0.2 ps for hold, well within
the grade's sign-off slack (+51.7 / +11.0 ps at the top, +34.6 / +8.2 ps in the partition), so the
coupling between the levels is not a miss. The partitions' nets gain about 1,400 fF each, almost
all of it under the top's supply straps. The method leaves out the coupling's switching (it is
timed as grounded capacitance, once), the 1.125 GHz grade, and the top's wires that do not cross a
partition.
