coupling-levels-2: the coupling between the levels at 1.25 GHz
===============================================================

``make coupling-levels`` on run grade-3's layouts of the 1.25 GHz grade (commit 17527b8 in the run's
clone, with the coupling study's make file of commit 7a2ac1b), at 800 ps: the partition's routed
wires placed into the routed top in all four placements, the whole extracted by the router, and both
levels timed flat on it against each level extracted alone by the same extraction. Its checks
passed: every partition pin lies on a wire end of its top net, every partition wire inside its
placement, the merged extraction's 2,688 faults are the 2,688 partition pins, and the split holds
every net of both levels.

.. code-block:: text

   coupling levels table: 800 ps setup: worst -4.9 ps alone, -1.7 ps merged; largest loss at one endpoint -17.98 ps (g_station[2].u_read.beat_data[217]$_DFF_P_/D); 26362 of 60480 endpoints lose 0.5 ps or more
   coupling levels table: 800 ps hold: worst -6.7 ps alone, -5.0 ps merged; largest loss at one endpoint -1.99 ps (u_bank1/u_append_gen.descriptor[37]$_DFF_P_/D); 3002 of 60476 endpoints lose 0.5 ps or more

.. list-table:: Worst slack through the nets of each group, alone and merged, ps
   :header-rows: 1

   * - group
     - setup alone / merged
     - hold alone / merged
   * - top, read data
     - 99.4 / 85.6 (-13.8)
     - 100.4 / 103.7
   * - top, east streams
     - 41.4 / 44.4 (+3.0)
     - 60.2 / 58.4 (-1.8)
   * - top, append broadcast
     - 215.8 / 215.7
     - 53.6 / 52.4
   * - top, AXI
     - 246.0 / 245.0
     - 24.4 / 24.7
   * - top, descriptor dispatch
     - 301.9 / 303.2
     - 70.7 / 70.0
   * - ``u_bank0`` / ``u_bank1`` beneath
     - 44.0 / 40.9, 42.6 / 41.6
     - 13.2 / 13.8, 13.2 / 14.0
   * - ``u_bank2`` / ``u_bank3`` beneath
     - 44.0 / 41.0, 42.6 / 41.6
     - 13.2 / 13.7, 13.2 / 13.9
   * - every endpoint
     - -4.9 / -1.7
     - -6.7 / -5.0

The largest loss is 18.0 ps at a read data bit into a read station, whose path keeps 85.6 ps with
the other level's wires in; the partitions' own paths lose up to 3.1 ps. The worst figures of the
whole (setup -4.9 ps and hold -6.7 ps alone, in the router's extraction) are those of the layout
itself, which sign-off's flat timing also reads as failing hold at the west port's inputs (run
grade-3); the other level's wires move them by less than 3.3 ps. The change at any endpoint lies
within the sign-off slack of the paths it touches (the read data's 85.6 ps), so it is no miss of its
own on this layout; the largest loss of 18.0 ps exceeds the grade's flat setup slack of 8.5 ps of run
grade-3, which lies on other paths (the east streams' outputs).

The method leaves out what run coupling-levels-1 lists: coupling is timed as grounded capacitance
at factor 1, with no switching windows; the top's M7 over the partitions' M6 appears as ground on
the crossing layers; sign-off's own extraction was not run on the merged layout; one rule set serves
both corners; and only the functional mode was timed.
