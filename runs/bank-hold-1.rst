bank-hold-1: hold buffers of the partition at their cause
=========================================================

The partition of run bank-5, rebuilt from the current main (run base), carried 3,622 hold
buffers: 49 from placement repair, 2,506 from the repair after the clock tree and 1,067 from the
repair at global route. They made up 17% of the routed cells and took the routed partition to
54.6%. This run traces them to the pins that they serve, removes the causes of the largest
classes and routes the partition (run hold6) through sign-off's slack and electrical checks.

Classes
-------

``scripts/hold_buffers.sh`` follows every chain of hold buffers from the first one behind its
driver to the pins that it feeds, through a logic input to the endpoints behind it. It then takes
the chains out and times those endpoints in each mode at each corner, with the constraints' derates
and without them, so that the share of the derates shows. ``scripts/hold_classes.py`` sorts them.
Wires are estimated from the placement, so the slacks are estimates. The figures below are for the
final layout of run base at the fast corner, with the 5 ps margin that that flow repaired to.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - short of 5 ps without them
     - worst
     - skew, median
     - derates, median
   * - sram write data
     - 2,529
     - 1,023
     - 426
     - -25.0 ps
     - 21.9 ps
     - 9.7 ps
   * - sram address and enables
     - 134
     - 78
     - 38
     - -12.0 ps
     - 20.4 ps
     - 12.2 ps
   * - input port to register
     - 834
     - 379
     - 348 (309 at the slow corner)
     - -23.5 ps (-30.4 ps slow)
     - 6.6 ps (19.4 ps slow)
     - 16.7 ps (26.4 ps slow)
   * - scan chain link
     - 120
     - 116
     - 12
     - -5.1 ps
     - 13.8 ps
     - 11.8 ps
   * - scan input port to its first register
     - 5
     - 3
     - 1
     - -12.8 ps (-24.0 ps slow)
     - 1.6 ps
     - 16.6 ps

Skew is the capture clock's arrival less the launch clock's, or less the port's reference for a
port. The two modes time the same pins with the same figures: the scan flop's hold checks do not
depend on its scan enable, and the functional constraints leave ``scan_en`` free, so the scan
inputs are timed there too. Only the srams' enables differ, since ``shift`` holds them low. The
sram and chain classes miss at the fast corner alone, the port class at both.

The repair buffers at the endpoint. Its chains run up to six cells of ``BUFx2`` and ``BUFx4`` (RVT),
and the last buffer of a chain stands a median 0.5 to 1.6 um from the pin that it feeds. The worst
path of each large class, without its buffers:

.. code-block:: text

   data_in[121]/QN -> u_low.u_macro/wd_in[121]   -25.0  register 141.1 ps, sram 183.2 ps, common path to clkbuf_1_0_0
   adesc_data[31] -> descriptor[31]/D            -23.5  mean 146.2 ps, register 171.1 ps, no common path credit
   read_data[101]/QN -> read_data[99]/SI          -5.1  launch 140.7 ps, capture 179.3 ps

Causes and fixes
----------------

Srams. Each sram's clock buffer hung on the net ahead of the clock gate of the nearest register,
which is seldom a register that drives it. The sram was clocked 20 to 40 ps after its write data
registers, their clock paths parted at the first level of the tree, and the sram's inputs need
50 ps of hold. Each sram's buffer is now fed from the tree of the earliest register that drives
it, at the lowest net and with the weakest LVT buffer that leave its inputs the hold margin and
5 ps more without hold buffers (one to three levels above that register's clock cell). Its read
path has over 500 ps to spare, so the earlier clock costs it nothing. It costs the path from
``scan_en`` to the srams' enables, which now gets a tree of its own.

Scan chains. The chains are stitched by location before the clock gates are copied into groups of
eight registers, so a link crossed from one gate's group to another's every few registers. Before
the tree is built, each chain now takes the registers of one gate copy in a row. At global route
the chain links that needed buffers fell from 279 to 74.

Input ports. A port's minimum input delay of 0 counts from the mean clock arrival, while its
register lies 18 ps (median, slow corner) after the mean on a branch that the tree builder
lengthened to balance it, and the derates take 27 ps with no common path to credit. These are
short paths between skewed registers, so their buffers stay (see what failed below).

Margin. The repair aims 12 ps past zero in the partition, so that flat timing, which reads hold
inside a partition 4 to 6 ps worse than alone, stays positive after sign-off has taken its share.
Run bank-5 repaired to 5 ps and signed off at 0.4 ps. Most of that loss came after the last repair.
The input registers' hold fell by 7 to 12 ps between the global route's estimate and extraction
(run base: from 8.2 to 0.9 ps). Timing is now repaired once more on extracted wires after detailed
routing, with the constraints read anew. Extraction then gave 14.6 ps of hold and sign-off 14.3 ps.

Tree depth
----------

Judged at the clock tree stage, the builder's tree for this partition has seven levels and 246.9
to 259.8 ps of latency. With 100 um between buffers it kept seven levels and 230 buffers, at 234.3
to 249.7 ps. With only ``BUFx16f`` and ``BUFx24`` it built 83 buffers on five to seven levels, at
235.7 to 249.0 ps. The latency fell by 13 ps at most, which moves a port path's derates by under
1 ps, as the long wires of the upper levels set it. Hold buffers at the clock tree stage came to
769 and 915 against 833, and setup at global route to -16.0 and +10.2 ps against +4.6 ps. Neither
was kept.

Results
-------

Flow figures are from the flow's extraction of the final layout, both modes. Sign-off ran
``--only slack,electrical`` and then ``--only clocks`` on the DEF of hold6's final layout. The
figures of run base are those of the whole sign-off run on the base build, which equal run bank-5's.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - bank-hold-1 (hold6)
   * - hold buffers: placement, tree, global route, routed repair
     - 49, 2,506, 1,067, none
     - 49, 837, 140, 238
   * - hold buffers, routed
     - 3,622
     - 1,264
   * - routed standard cells, cell area
     - 20,925, 3,688 um2
     - 18,564, 3,465 um2
   * - utilization, placed and routed
     - 51.7%, 54.6%
     - 51.7%, 53.8%
   * - setup and hold slack, flow
     - 19.4 ps, 0.9 ps
     - 9.8 ps, 14.6 ps
   * - setup and hold slack, sign-off
     - 22.1 ps, 0.4 ps
     - 8.6 ps, 14.3 ps
   * - clock latency and skew, tree builder, slow corner
     - 246.9 to 259.8 ps, 12.9 ps
     - 246.9 to 259.8 ps, 12.9 ps
   * - clock latency, skew and slew, sign-off
     - 232.7 ps, 19.1 ps, 31.8 ps
     - 239.4 ps, 30.4 ps, 50.6 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.8889 setup_slack_ns=0.008614 hold_slack_ns=0.014267
   PASS  clocks       10 of 10 items passed
   slew/func/TT: 50.575 ps (at most 60), u_read_select.rd_data[206]$_DFF_P_/CLK

Sign-off's skew spans all 4,883 clock pins, the srams' among them, and these now lead their
registers on purpose.

Flat timing in ``func``, with the top of the base build and its parasitics and this run's
partition netlist and parasitics from sign-off under each instance:

.. list-table::
   :header-rows: 1

   * - figure
     - base partition
     - bank-hold-1 partition
   * - hold, fast corner
     - 1.1 ps (top)
     - 4.1 ps (top)
   * - hold inside a partition, fast corner
     - 8.7 ps
     - 14.3 ps
   * - setup, slow corner
     - 40.8 ps
     - 45.5 ps

The worst hold path in both runs lies in the top's sequencer (``held[66]/SI``). Inside a partition
flat timing read the same 14.3 ps as sign-off alone. The top was balanced against the base
partition's views, and views of this partition were not made.

The worst setup path now runs from ``scan_en`` to an sram's chip enable, at 8.6 ps, through a
hold buffer that the routed repair put on it. The worst hold path is a scan chain link at the fast
corner, at 14.3 ps. Of the 1,264 hold buffers, 903 serve input ports, 193 sram write data, 162
chain links and 6 the rest. The scan shift check passes on the final netlist of hold6, with every
chain of its old length and polarity. The flow at the last commit of these changes, run anew from
synthesis (run hold7), gave a final DEF equal to hold6's.

What failed or is open
----------------------

Input registers clocked earlier, by moving the cell that clocks them up the tree while their hold
needed it, cut the hold buffers at the clock tree stage from 943 to 807 (5 ps margin) and from 920
to 643 (12 ps). Setup at global route fell from +2.7 to -8.4 ps and from +6.7 to -24.1 ps, because
the same registers take ``scan_en``, whose budget counts from the same mean and whose setup at the
scan flop is 63 ps. With their scan enable on a tree of its own, setup at global route was still
-12.3 ps, on other registers' scan enables, and the routed repair then added 367 hold buffers, for
1,231 in all against 1,264. It was not kept, so the port class (71% of the hold buffers) stays
open. It would shrink with a tree that clocks the input registers at the mean, or with a minimum
input delay that counts the top's own clock-to-output, which would be a constraint change.

The timing repair after the tree gives results tens of ps apart in setup for small changes of its
input, on the paths from ``scan_en`` to the clock gates and scan enables. The comparisons above
therefore give setup at global route, after the second repair, and a single run of each.

The clock slew at ``u_read_select.rd_data[206]`` rose to 50.6 ps against the limit of 60 ps. That
register stands 40 um from the seven others of its clock gate copy, and its clock net was routed
again in the routed repair (36.8 ps before it, 55.2 ps after, at the slow corner in the flow).

Not checked: the top was not built, so the shared hooks were not seen there. At the top they give
its two descriptor srams the same earlier clock (to its own margin of 5 ps and 5 ps more), give the
enable's logic its own tree and regroup its eight chains. The 12 ps margin and the routed repair
are the partition's own. The partition's views and a whole sign-off run were not made from this
layout.
