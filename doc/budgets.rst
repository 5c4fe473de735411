Budgets
=======

This manual gives the port budgets of the bank partition ``kvsu_bank`` and the sizes of the
partition and the top that the flow derives from each synthesis. The top's own port budgets are
the specification's and stand in its constraints unchanged.

Partition port budgets
----------------------

Every partition input is driven by a top register one cycle earlier and every output is captured
by a top register one cycle later, so each port path is split between the two levels. The setup
uncertainty of 27 ps leaves 861.9 ps for the path at 1.125 GHz (888.9 ps) and 773.0 ps at 1.25 GHz
(800 ps). The budgets are the same at both grades, so the partition's share is the part that
shrinks. Delays count from the mean clock arrival at the partition's registers, at both levels.

.. list-table::
   :header-rows: 1

   * - ports
     - top end
     - budget
     - top's share
     - partition's share, 1.125 GHz
     - partition's share, 1.25 GHz
   * - ``app_*``
     - append spine station beside the partition (edge t + 1)
     - input, 400 ps after the clock
     - 400 ps
     - 461.9 ps
     - 373.0 ps
   * - ``rdesc_*``, ``adesc_*``
     - descriptor spine station (edge S + 2)
     - input, 400 ps
     - 400 ps
     - 461.9 ps
     - 373.0 ps
   * - ``rst_n``
     - top reset register
     - input, 400 ps
     - 400 ps
     - 461.9 ps
     - 373.0 ps
   * - ``rd_valid``, ``rd_data``, ``err_*``
     - read spine station, error counters
     - output, 400 ps before the next edge
     - 400 ps
     - 461.9 ps
     - 373.0 ps
   * - ``scan_in``
     - top ports on the south edge
     - input, 550 ps
     - 550 ps
     - 311.9 ps
     - 223.0 ps
   * - ``scan_en``
     - top port on the south edge
     - ``shift`` only, input, 1.4 ns against the 5 ns shift clock
     - 1.4 ns
     - 3.573 ns
     - 3.573 ns
   * - ``scan_out``
     - top ports on the south edge
     - output, 600 ps
     - 600 ps
     - 261.9 ps
     - 173.0 ps

At 1.125 GHz the data ports are split evenly. The top's 400 ps hold the station register's clock-to-output of
about 60 ps and a buffered route of up to about 150 um from the station to the pins, because the
stations stand beside each partition's pin groups. The partition's 461.9 ps, and 373.0 ps at
1.25 GHz, hold the pin buffer, the route to its input or output register and the register's setup
or clock-to-output.

The scan ports are not driven by registers. The top's ports carry a 300 ps delay of their own,
and the route from the scan pins under the channel to a partition's mid-edge scan pins is up to
about 320 um, so the top takes 550 ps of the scan input path and 600 ps of the output path. The
partition keeps 261.9 ps, and 173.0 ps at 1.25 GHz, for the last chain flop's clock-to-output and
route to the pin.

``scan_en`` is low in functional use and switches only between shift and capture cycles, which
both run on the 5 ns shift clock. Both levels therefore hold it at 0 in ``func`` and time its paths
in ``shift`` alone, where the top's port carries its 1.0 ns and the top's enable tree reaches the
partition pins within another 400 ps (325 ps in run e10). In ``func`` it was timed as an at-speed
input, so the partition's SRAM enables, which are held low from ``scan_en`` and clocked early on
purpose, set the partition's worst setup path (8.6 ps in run clean-3).

Every partition input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. The
abstract views are written without the drivers, because a driver on the clock pin would count into
every arc of the model.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Since release 1.3 the inputs carry minimum delays that the top's layout has shown it gives, in both
modes. Until then they were 0, and 682 of the partition's 721 hold buffers padded its input paths
for data that arrives much later (run clean-4). A minimum delay counts from the register nearest
the partition's mean clock arrival, as the maximum does, so the partition alone times an input
path's hold with that register's clock early-derated and the input register's late-derated. Flat
timing sees more: the top's clock line to the partition pin, late-derated on the capture side, and
the top's own data path. The minimum delay that the partition may assume is therefore, for each
input, the worst hold slack through its pin in flat timing less the worst hold slack of the same
path in the partition alone with a minimum delay of 0. The hold buffers inside the partition count
the same in both and drop out. ``scripts/partition_inputs.tcl`` reads both at the fast corner with
the constraints' derates, on the sign-off parasitics of both levels, in all four placements.

Measured on the top and partition of run r12, the least difference of each group over its pins
and the four placements is below (run record input-budget-1). The minimum delay is that less a margin of 6 ps, which
holds two terms: the difference between the flow's extraction, on which the top repairs its hold,
and sign-off's, which the vias in the flow's extraction bring within about 1 ps (run r6), and the
tolerance of the partitions' registers against ``clk`` at the fast corner as the trim after routing
lands it (2 to 6 ps in runs r12 to r16). The margin does not cover a top whose layout brings data to
a pin earlier than run r12's, so the same figures are read again on each release's layout
(``make partition-inputs``), and flat timing in every sign-off run checks hold at the partition
pins. The top's repair after routing holds its inputs to these delays as well at both grades, 10 ps
past them in the flow's extraction.

.. list-table::
   :header-rows: 1

   * - ports
     - least difference (run r12)
     - minimum input delay, 1.125 GHz
     - least difference, release 1.3 (run release-1.3c)
     - least difference at 1.25 GHz (run grade-1)
     - minimum input delay, 1.25 GHz
   * - ``app_*``
     - 21.2 ps
     - 15 ps
     - 19.1 ps (``u_bank3/app_data[110]``)
     - 14.1 ps (``u_bank3/app_data[12]``)
     - 8 ps
   * - ``rdesc_*``
     - 18.0 ps
     - 12 ps
     - 25.5 ps (``u_bank1/rdesc_data[65]``)
     - 16.9 ps (``u_bank3/rdesc_data[65]``)
     - 10 ps
   * - ``adesc_*``
     - 28.8 ps
     - 22 ps
     - 33.3 ps (``u_bank1/adesc_data[26]``)
     - 19.5 ps (``u_bank3/adesc_data[21]``)
     - 13 ps
   * - ``rst_n``
     - 36.5 ps
     - 30 ps
     - 33.6 ps (``u_bank2/rst_n``)
     - 22.3 ps (``u_bank3/rst_n``)
     - 16 ps
   * - ``scan_in``
     - 51.9 ps
     - 45 ps
     - 49.5 ps (``u_bank2/scan_in[3]``)
     - 40.2 ps (``u_bank2/scan_in[7]``)
     - 34 ps

The first derivation, on the top of run r1 with the partition of release 1.2 and a margin of 12 ps,
gave 8, 17, 26, 25 and 55 ps; the differences moved by up to 20 ps between tops until the clock
roots held the partitions within 8 ps of ``clk`` at the fast corner (run record input-budget-1).
On release 1.3's layout every group keeps at least 3.6 ps above its minimum delay.

The views written from the partition's layout then carry the larger hold requirement of each input
in their hold arcs, which the top's timing and its hold repair meet. ``scan_en`` keeps 0, as it is
timed in ``shift`` alone, and the outputs keep 0.

Partition size
--------------

Utilization is counted as the sign-off placement check counts it: the placed standard cells, the
tap cells and the macros over the core area. The partition is sized so that the placed design
(after placement repair, before the clock tree) is at 52%. Counted instead as synthesized cells over
the core less the macros, the plan's first estimate of about 24,000 cells would not fit its own
220 x 134 um. It does once the macros count.

The width is set by the macro row: eight macros of 16.72 um and four channels of 17.28 um. A
channel row must keep at least 14 um between the macros' 1.08 um halos, or the tap cells are left
out of it, so 17.28 um is the narrowest channel (ten steps of the 1.728 um grid). The height follows
from the 52%. The floorplan script counts each synthesized flop as the scan flop that replaces it,
adds 8% for the buffers and resizing of placement repair (the growth seen from the scan netlist to
the placed design) and 0.4% of the core for the taps. The logic band above the macros is at least
21.6 um (40 rows) for the pins' input and output registers. The core has a margin of 1.728 um in x
and 2.16 um (eight rows) in y, and the partition is rounded up to the 1.728 um grid in x and the
two-row grid (0.54 um) in y.

The figures below are from run clean-3. The clock tree and hold repair add about two points
between the placed and the routed partition.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized standard cells
     - 12,747 cells, 2,301 um2, or 2,657 um2 with scan flops
   * - placed standard cells
     - 15,606 cells, 2,899 um2, and 3,640 taps of 106 um2
   * - macros
     - 11,236 um2
   * - core
     - 203.904 x 135.0 um, logic band 49.9 um
   * - partition
     - 207.36 x 139.32 um
   * - utilization, placed
     - 51.7% (estimate at the floorplan 51.6%)
   * - utilization, routed
     - 53.8%, after the clock tree and hold buffers

Top size
--------

The outline is two partitions, the 10.368 um plain channel and the 20.736 um east column side by
side, and two partition rows with the spine between them. The spine is at least 79.92 um, and is
made taller where the outline would be more than 1.4 times as wide as it is high. The floorplan
stops if the outline is less than 1.2 times as wide as it is high, and the floorplan check holds it
to 1.2 to 1.4 and the plain channels to at most 12 um.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - outline
     - 449.28 x 362.88 um
   * - width over height
     - 1.238
   * - spine
     - 79.92 um (148 rows)
   * - channel
     - 10.368 um
   * - partition origins
     - x 1.728 and 219.456 um, y 2.16 and 221.4 um
