coupling-levels-3: the coupling between the levels on run grade-4
=================================================================

``make coupling-levels`` on run grade-4's layouts of the 1.25 GHz grade (commit 2cedde3, in the
run's clone), at 800 ps, as in run coupling-levels-2. The merge's, extraction's and split's checks
passed.

.. code-block:: text

   coupling levels table: 800 ps setup: worst 8.8 ps alone, 11.2 ps merged; largest loss at one endpoint -18.82 ps (g_station[2].u_read.beat_data[217]$_DFF_P_/D); 26373 of 60480 endpoints lose 0.5 ps or more
   coupling levels table: 800 ps hold: worst 0.6 ps alone, 2.3 ps merged; largest loss at one endpoint -2.03 ps (u_bank1/beat_data[183]$_DFF_P_/D); 3011 of 60476 endpoints lose 0.5 ps or more

.. list-table:: Worst slack through the nets of each group, alone and merged, ps
   :header-rows: 1

   * - group
     - setup alone / merged
     - hold alone / merged
   * - top, read data
     - 164.7 / 156.4 (-8.3)
     - 101.6 / 104.9
   * - top, east streams
     - 43.2 / 45.5 (+2.3)
     - 49.3 / 47.5 (-1.8)
   * - top, append broadcast
     - 230.9 / 230.9
     - 42.3 / 41.7
   * - top, AXI
     - 319.1 / 318.4
     - 32.5 / 32.8
   * - top, descriptor dispatch
     - 316.5 / 317.9
     - 65.5 / 64.0
   * - ``u_bank0`` / ``u_bank1`` beneath
     - 44.0 / 40.9, 42.6 / 41.6
     - 13.2 / 13.8, 13.2 / 14.0
   * - ``u_bank2`` / ``u_bank3`` beneath
     - 44.0 / 41.0, 42.6 / 41.6
     - 13.2 / 13.7, 13.2 / 13.9
   * - every endpoint
     - 8.8 / 11.2
     - 0.6 / 2.3

Both levels together keep positive slack at every endpoint in the router's extraction, and the
worst figures improve merged, since the top's reference registers for the port budgets stay those of
the level-alone timing. The largest loss at one endpoint is 18.8 ps of setup at a read data bit
into a read station, whose group keeps 156.4 ps merged; the partitions lose up to 3.1 ps of setup
and no hold. No change exceeds the slack of the path it touches, so the coupling between the levels
is no miss on this layout. What the method leaves out is listed in run record coupling-levels-2.
