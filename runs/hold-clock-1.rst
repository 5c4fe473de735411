hold-clock-1: the hold buffers and clock trees of both levels at their causes
=============================================================================

Release 1.0 carried 5,672 hold buffers at the top and 1,264 in the partition, and the top's clock
tree was 483 ps deep at the slow corner. This record follows those figures to their causes, from
the layouts of release 1.0 rebuilt (run release-1r) through the layout runs e1 to e20, to the
closing run clean-4.

Baseline
--------

Run release-1r is ``make signoff`` on a clean checkout of commit e866bb3 (23:19 to 00:05 UTC). It
repeats every figure of run release-1: SIGNOFF PASS at both levels, flat timing func +34.6 / +11.4 ps
and shift +898.2 / +11.4 ps, own checks 7 of 7. Its cells and hold buffers were counted with
``make cell-census``, its clock figures with ``make clock-figures``, both added since.

.. list-table:: Hold buffers of release 1.0 by the pin they serve (run release-1r)
   :header-rows: 1

   * - level
     - class
     - buffers
   * - ``kvsu``
     - registers that take a partition output (stations)
     - 2,732
   * - ``kvsu``
     - west port registers (``app_data`` 934, ``cmd_data`` 19)
     - 953
   * - ``kvsu``
     - logic behind the AXI slave's staging registers
     - 706
   * - ``kvsu``
     - descriptor SRAM pins (data 495, address 12, enable 2)
     - 509
   * - ``kvsu``
     - other register and logic paths, scan links and ports
     - 772
   * - ``kvsu_bank``
     - input port registers (``app_data`` 496, ``rdesc_data`` 189, ``adesc_data`` 180, ``rst_n`` 2)
     - 867
   * - ``kvsu_bank``
     - scan links
     - 162
   * - ``kvsu_bank``
     - SRAM pins
     - 162
   * - ``kvsu_bank``
     - other
     - 73

Hold at the top's station registers
-----------------------------------

The ten station registers with the most hold buffers in front of them take ``u_bank1``'s read data
(``g_station[1].u_read.beat_data``), behind nine or ten buffers each. ``make station-paths`` reads
them at the global route's stage, from the clock tree's database with the global route's wires, and
on the final layout (fast corner, run release-1r).

.. list-table::
   :header-rows: 1

   * - reading of the ten paths
     - hold slack
     - capture clock
     - partition output
   * - global route, the platform's layer values (as the flow read them)
     - -21.8 to -13.3 ps
     - 372.6 to 377.8 ps
     - 351.4 to 369.4 ps
   * - global route, estimates from the extraction rules
     - +22.2 to +30.5 ps
     - 308.0 to 311.8 ps
     - 329.9 to 347.9 ps
   * - final layout, extracted (with the buffers)
     - +136.0 to +141.8 ps
     - 305.7 to 309.1 ps
     - 333.4 to 351.4 ps

The step that differs is the global route's estimate of the clock wires. By the layer values alone
each of the top's ten levels read 25% slow, and the capture clock came out about 70 ps later than
routed, while the partition's output, three buffers from the port, came out 18 ps later. The
repair then put nine or ten buffers (about 120 ps) in front of registers that the routed layout
meets with about 20 ps. With the extraction rules the estimate of the capture clock lies within
3 ps of the routed layout and that of the partition output within 4 ps. The flow's estimates now
follow the extraction rules at every stage (``tools/parasitics.tcl``). In run e2 the class fell
from 2,732 buffers to 25.

Experiments
-----------

Each run below is a build of both levels from synthesis to GDS (about three minutes), in a copy of
the working tree, judged by ``make cell-census`` and, where named, by the sign-off command's
slack, electrical and clock checks, flat timing and the skew check.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 12 16

   * - run
     - change
     - top hold buffers
     - partition hold buffers
     - result
   * - e2
     - estimates from the extraction rules; ``scan_en`` held at 0 in ``func`` and timed in
       ``shift``
     - 1,690
     - 691
     - kept; partition setup at sign-off 72.9 ps (run e8), against 8.6
   * - e3
     - the input registers of both levels clocked 10 to 25 ps ahead of the mean, from a net two
       or three levels up
     - 1,887
     - 911
     - not kept: the partition's input-port buffers fell by 92 and its scan links and register
       paths took 240 more
   * - e4, e6
     - partitions' trunk as a spine with one buffer a column of partitions
     - 
     - 
     - not kept: the partitions came 26 to 30 ps later at the clock tree stage
   * - e8
     - the enable trees repaired with the case analysis lifted and then kept (a root had been sized
       down to BUFx2, 402 ps of slew)
     - 2,193
     - 693
     - kept; electrical passes; flat hold -0.4 ps at the east outputs
   * - e9
     - descriptor SRAMs clocked for their ``axi_clk`` drivers too, after the roots are balanced;
       32 register pins per enable buffer
     - 2,225
     - 690
     - kept; the SRAM classes at the top 672 to 101
   * - e10
     - a line of its own from the trunk to each partition pin
     - 2,455
     - 690
     - kept; the line's estimate agrees with the routed layout within 2 ps; skew check fails at
       51.7 ps (SRAM buffer on a high net)
   * - e11
     - hold margins 6 ps
     - 1,576
     - 878
     - SRAM target fixed at 17 ps after this run
   * - e13
     - SRAM clock buffers beside the driver of their feed, SRAM target 17 ps (e12: beside the
       driver at 11 ps)
     - 1,293
     - 781
     - kept; skew check 33.9 ps, flat +72.3 / +9.5 ps
   * - e14, e15
     - partition's global route mends misses beyond 1 ps only (e14 also a routed repair at the top)
     - 1,946, 1,985
     - 731
     - kept for the partition; the top's routed repair left 51 pins at their limits and was not
       kept
   * - e16
     - partitions counted by their mean register latency, LVT balancing buffers, 8 ps aim
     - 1,778
     - 731
     - kept; partitions within 2 ps of the top's registers at the slow corner; the top's tree
       454 ps at the clock tree stage
   * - e18, e19
     - the top's tree builder bounded at 40 and 60 ps of skew
     - 
     - 
     - clock tree stage only: 142 and 134 buffers in nine levels, against 375 in eleven
   * - e21
     - the partition's input registers brought to the mean at the fast corner
     -
     - 774
     - not kept
   * - e20
     - the top's tree bounded at 60 ps
     - 1,543
     - 721
     - kept; skew check 28.3 ps, flat +94.0 / +7.2 ps; the settings of the closing run

The top's ``clk`` tree came out between 401 and 468 ps at the clock tree stage (the tree
builder's latest register) from one placement of the same netlist to the next (runs e7 to e16), at
a bound of 20 ps on its skew. The builder spent nine to eleven levels and 212 to 375 buffers on it.
At a bound of 60 ps it builds the tree in nine to eleven levels of about 150 buffers. Skew at the
port registers stays bounded by sign-off and the own skew check at 44.4 ps.

Closing run clean-4
-------------------

``make signoff RECORD=1`` ran on a fresh clone of commit 25a7cdc (00:55 to 01:33 UTC). Its layouts
equal those of run e20.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  crossings    3 of 5 items passed, 225 s
         fail unlisted/func: 1163 crossings with no [[crossing]] entry: u_axi.commit_toggle (axi_clk) to u_sequencer.u_port.commit_seen (clk), ...
   SIGNOFF FAIL kvsu (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 94.0 ps
   flat timing func FF: worst hold slack 7.2 ps
   flat timing shift SS: worst setup slack 772.8 ps
   flat timing shift FF: worst hold slack 7.2 ps
   PASS own checks: 7 of 7

The top's crossing check failed because the table of layout-run variables had been put ahead of
``related_clocks`` in the top's sign-off configuration, which then fell into that table, so clk and
axi_clk were read as unrelated. With the scan enable free in shift, the check also traced both
resets into their synchronizers in that mode. Both were mended (commit 22e6c38), and the crossing
check alone, run again on the same layouts, passes 6 of 6 items. RECORD=1 renewed
``runs/signoff.csv`` from this run.

Run clean-5 is ``make signoff`` without ``RECORD`` on a fresh clone of commit 6340ade, which carries
the mended configuration and the figures that clean-4 recorded (01:49 to 02:28 UTC). Its layouts
equal those of clean-4.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing func SS: worst setup slack 94.0 ps
   flat timing func FF: worst hold slack 7.2 ps
   flat timing shift SS: worst setup slack 772.8 ps
   flat timing shift FF: worst hold slack 7.2 ps
   PASS own checks: 7 of 7

Own checks
----------

The skew check read each register's latest clock arrival, which is the falling edge's: a mean of
963.4 ps at the slow corner and 781.3 ps at the fast one in run release-1r. It now reads the rising
edge, 458.6 ps and 294.7 ps in run clean-4, with the farthest register at the partition pins
28.3 ps and 19.2 ps from the mean. On the layouts of run clean-4 its bad case (``make case-skew``,
the clock into ``u_bank1`` delayed by 80 ps) fails as it should, with 649 of ``u_bank1``'s 1,244
port registers beyond 44.4 ps at the slow corner. The latency report is written under build and
renewed in ``runs/`` only with ``RECORD=1``, so run clean-5, without it, left the checkout as it was.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run release-1r)
     - release 1.1 (run clean-4)
   * - partition hold buffers
     - 1,264
     - 721
   * - partition cells: logic, clock tree, hold, repair, scan enable and port delay
     - 12,584, 820, 1,264, 3,717, 179 (18,564)
     - 12,598, 719, 721, 1,602, 347 (15,987)
   * - partition registers, mean and spread, slow / fast corner
     - 246.7 ps, 31.4 ps / 156.7 ps, 23.0 ps
     - 206.9 ps, 19.5 ps / 128.1 ps, 13.6 ps
   * - partition latency and skew at sign-off, slow corner
     - 239.4 ps, 30.4 ps
     - 200.4 ps, 18.3 ps
   * - partition power at the workload: total, clock, registers, logic, SRAMs
     - 69.40, 5.44, 3.31, 2.89, 57.76 mW
     - 66.61, 3.16, 3.15, 2.59, 57.72 mW
   * - partition setup SS / TT / FF, func
     - 8.6 / 75.1 / 109.2 ps
     - 61.7 / 130.4 / 168.1 ps
   * - partition hold SS / TT / FF, func
     - 33.9 / 21.3 / 14.3 ps
     - 36.7 / 25.8 / 12.9 ps
   * - partition setup SS and hold FF, shift
     - 3,678.8 / 14.3 ps
     - 3,081.5 / 12.9 ps
   * - top hold buffers
     - 5,672
     - 1,543
   * - top cells: logic, clock tree, hold, repair, scan enable and port delay
     - 15,934, 988, 5,672, 10,609, 487 (33,690)
     - 15,933, 947, 1,543, 12,270, 548 (31,241)
   * - top ``clk`` registers, mean and spread, slow / fast corner
     - 468.7 ps, 30.3 ps / 304.6 ps, 27.9 ps
     - 445.0 ps, 29.3 ps / 279.4 ps, 23.5 ps
   * - top ``axi_clk`` registers, mean, slow / fast corner
     - 491.9 ps / 282.1 ps
     - 441.7 ps / 260.9 ps
   * - partitions' registers in the top, mean, slow / fast corner
     - 476.3 ps / 302.8 ps
     - 434.3 ps / 281.1 ps
   * - top latency and skew at sign-off, slow corner
     - 483.1 ps, 29.3 ps
     - 436.0 ps, 40.8 ps
   * - top power at the workload: total, clock, registers, logic, macros and partitions
     - 308.90, 5.15, 6.91, 8.92, 287.92 mW
     - 298.18, 5.11, 6.73, 9.56, 276.78 mW
   * - top setup SS / TT / FF, func
     - 34.9 / 169.7 / 226.6 ps
     - 91.8 / 184.7 / 234.8 ps
   * - top hold SS / TT / FF, func
     - 20.6 / 20.7 / 11.3 ps
     - 22.5 / 15.1 / 7.2 ps
   * - top setup SS and hold FF, shift
     - 898.2 / 11.3 ps
     - 772.9 / 7.2 ps
   * - flat timing, func setup / hold, shift setup / hold
     - +34.6 / +11.4, +898.2 / +11.4 ps
     - +94.0 / +7.2, +772.8 / +7.2 ps
   * - registers at the partition pins, farthest from the mean, slow corner
     - 36.0 ps (falling edge, as the check then read)
     - 28.3 ps (rising edge)
   * - static drop of both levels, VDD / VSS
     - 2.03% / 2.20%
     - 1.82% / 2.08%

Register means are the rising edge at the registers without derates (``make clock-figures``), the
sign-off latency and skew are the sign-off command's figures. Power counts the workload of the
bench at the typical corner; the top's total holds the four partitions and the two descriptor
SRAMs.

What remains
------------

The top meets its aim of at most 2,844 hold buffers with 1,543. The partition misses its aim of
632 with 721, of which 682 serve the input registers. Their minimum input delay of 0 is timed from
the register nearest the mean clock arrival, early-derated and without credit for the clock path
that it shares with the input register, against the input register's clock late-derated; with the
8 ps uncertainty and the 6 ps margin this asks about two buffers of each input path. Clocking the
input registers ahead of the mean (run e3) or at it (run e21: 661 buffers at the clock tree and 113
after routing, 774 in all) did not lower the count. The same holds for the top's west port
registers (1,054 of its 1,543).

The top's ``clk`` tree is 445.0 ps deep at the slow corner, against an aim of 350 ps. The partitions'
registers lie behind about 160 ps of trunk and feed lines, about 25 ps of which on the port's
140 um down the channel, and behind 186 ps of their own tree. The top's own tree, over some 6,100
sinks along the spine and the east column, came out 401 to 468 ps deep at the clock tree stage from
one placement to the next (runs e7 to e16), and is balanced to the partitions. ``axi_clk`` lies 18.5 ps
ahead of ``clk`` at the fast corner while balanced at the slow one.

Power at the workload fell at both levels, the top's total included. The top's own cells draw
21.4 mW against 21.0 mW, as its repair buffers on nets into and over the partitions grew from 5,680
to 6,872.
