Integration notes
=================

The KV-cache streaming unit ``kvsu`` is a hard block that the chip places 64 times, one beside each
pair of attention slices. The projection unit abuts it on the west, the attention slices on the
east, and the AXI4-Lite fabric and the chip's clock and reset reach it from the north. The ports
and registers are specified in the interface manual, and the timing budgets of every port in the
specification.

Release 1.4 rebuilds both levels with spare cells for later metal-only changes, and makes ECO 2,
the masked interrupt status, as a metal-only change on its routed top. Run release-1.4a is one
``make signoff`` and one ``make handoff`` of its commit from a clean checkout; the run records give
its results. Each figure below names the run that gave it; where that is an earlier run, the
figure describes the floorplan, pins and grid, which release 1.4 keeps. The items that still rest
on estimates or are open are listed under Not yet closed.

Outline and pins
----------------

The outline is a rectangle of 449.28 x 362.88 um, 1.238 times as wide as it is high. It follows
from the partition, which is sized for 52% utilization once placed, with a width of 1.2 to 1.4 times
the height. The block uses every layer up
to M9. Signals route up to M7, and M8 and M9 carry the supply mesh.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
     - placement
   * - west
     - ``app_valid``, ``app_data[255:0]``, ``cmd_valid``, ``cmd_data[15:0]``
     - 274
     - ``clk``
     - along the spine, about 112 to 192 um from the south edge
   * - east
     - ``st_key0_*``, ``st_val0_*``
     - 514
     - ``clk``
     - north half
   * - east
     - ``st_key1_*``, ``st_val1_*``
     - 514
     - ``clk``
     - south half
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*``, ``irq``
     - 125
     - ``axi_clk`` for ``s_axi_*`` and ``irq``
     - around the top of the channel between the west and east partitions
   * - south
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 81
     - shift clock
     - around the foot of the same channel

On the east edge the streams run from north to south in the order ``key0``, ``val0``, ``key1``,
``val1``, so each attention slice finds its key and value streams side by side. Within a stream the
valid comes first, then the data from bit 0 to bit 255. The LEF gives the exact positions and
layers of every pin.

Clocks
------

``clk`` runs at 1.125 GHz (888.9 ps). ``axi_clk`` must be generated from the same source at half
rate (1777.8 ps), with its rising edges on every other rising edge of ``clk``. The block times every
path between the two clocks as synchronous and has no synchronizer on data. Its two trees are
balanced to each other from the two pins, so the chip must deliver the clocks with their rising
edges aligned at those pins. Any skew between them there counts against the block's uncertainty of
27 ps for setup and 8 ps for hold.

In scan shift every clock runs at 5 ns (200 MHz).

Resets and start-up
-------------------

Both resets are active low and may be asserted at any time. Each is released inside the block
through its own synchronizer. ``axi_rst_n`` is synchronized on ``axi_clk``, so both clocks must run
while either reset is applied or released.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the ``clk`` logic, including the cycle counter, the queues, the append buffers and the
       error counters
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - the AXI slave, SYNC_VALUE, IRQ_MASK, the staging registers and ``irq``

The SRAM contents survive both resets, but they are undefined after power-up. The start-up sequence
is the following:

#. With both clocks running, assert ``rst_n`` and ``axi_rst_n`` together for at least 8
   ``axi_clk`` cycles, and release them.
#. From the 5th ``axi_clk`` edge after release, write the descriptors, SYNC_VALUE and IRQ_MASK over
   AXI.
#. Once the SYNC_VALUE write has had its response, and no earlier than the 7th ``clk`` edge after
   release, send SYNC on ``cmd_*``. All 64 units of the chip must receive it in the same cycle with
   the same SYNC_VALUE, so that they share one time base.
#. Once the descriptor commits have had their responses, send ARM commands with strictly
   increasing start cycles. Each start must lie at least 7 cycles after its command enters the
   block, and more when commands follow each other closely or an AXI access holds the descriptor
   macros, as the interface manual gives.

After scan shift every flip-flop, the plain reset registers included, holds scan data. Both resets
must therefore be applied after shift and before functional use, and the sequence starts again at
its first step. A core reset alone needs a new SYNC before streams can start. An AXI reset alone
leaves the streams running but clears SYNC_VALUE and IRQ_MASK, which must be written again.

Power feed
----------

The block is fed on M9 at bump sites, each a 16 um square source area. The sites form two regular
grids, one per net, with a pitch of 43.2 um, which is five pitches of the top's supply mesh. The
grid of VSS sites is offset from that of VDD by 4.32 um in x and by half a pitch (21.6 um) in y,
so neighbouring pads of the two nets keep 5.6 um apart. The mesh has
its VDD straps centred at 2.16 + 8.64 n um and its VSS straps at 6.48 + 8.64 n um, in x on M9 and
in y on M8. Each site is centred midway between two straps of its own net in both directions, so
every pad covers two M9 straps and two M8 straps of its net. In the 1.25 GHz grade the M8 straps
of each net repeat every 5.76 um, so a pad covers two or three of them.

.. list-table::
   :header-rows: 1

   * - net
     - first centre (x, y) in um
     - pitch
     - sites on the outline
   * - VDD
     - 23.76, 23.76
     - 43.2 um in x and y
     - 10 x 8 = 80
   * - VSS
     - 28.08, 45.36
     - 43.2 um in x and y
     - 10 x 8 = 80

At the mesh's design density of 2.5 W/mm2 a site supplies up to about 7 mA (estimate). The sites
stand closer than the eight mesh pitches (69.12 um) of the first plan, because on that grid the drop
at the partitions came to 2.9% of the supply, over the top's 2.0% share, and on this grid it is
under 2% on both nets. The chip's physical design can move the sites to its bump plan. A site that
keeps the pitch rule and the centre rule above needs no change in the block. The block's IR-drop
check feeds the sites as given here, each through ten points on the two M9 straps under its pad, so
any other placement must be checked again at both levels.

Scan
----

The block has 40 scan chains. Chains 8p to 8p + 7 run through ``u_bankp`` and chains 32 to 39
through the top. Every flip-flop except those of the reset synchronizers is on a chain. The scan
flip-flop has only an inverted output, so a chain of odd length inverts the pattern and one of even
length keeps it. The netlist gives the chain order and lengths, and the chains are stitched anew in each
release, ``clear_seen`` among the other flip-flops since release 1.3. Shift runs with ``scan_en`` high and
every clock at 5 ns. The macros are neither read nor written while ``scan_en`` is high. ``scan_en``
must be low in functional use.

Spare cells and metal-only changes
----------------------------------

Since release 1.4 both levels carry spare cells for a change after tape-out (specification, Spare
cells). Every spare's inputs, the flip-flops' clock pins among them, are on tie-low cells of its
cluster, and its output is open. The spares are named ``spare_<column>_<row>_<cell>_<index>`` by
their tile, the tie nets ``spare_<column>_<row>_tie_low_<index>``, and none is on a scan chain. A
change that takes a spare flip-flop joins its clock pin to a leaf of the wanted clock.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - clusters
     - spares
     - reach R, largest measured
     - where
   * - partition
     - 15.552 um
     - 108
     - 2,304
     - 18 um, 16.4 um
     - the logic band along the pin edge and the four pair channels
   * - top
     - 19.008 um
     - 177
     - 3,692
     - 22 um, 20.0 um
     - the spine, the AXI slave at the foot of the north channel and the east column

A cluster holds two INVx1, an INVx3, a BUFx2, a BUFx4, two each of NAND2x1 and NOR2x1, an AND2x2, an
OR2x2, an AOI21x1, an OAI21x1, an AO22x1, an XOR2x1, a DFFHQNx1, two TIELOx1 and a TIEHIx1, all
LVT; a cluster in a tile at twice the median logic density has two more INVx1 and one more of
NAND2x1, NOR2x1, AOI21x1 and OAI21x1. The partition's figures are those of run spare-2, and the
top's those of release 1.6's placement, which release 1.7 keeps, with 47 dense tiles where release 1.5's had 44
(3,709 spares). ``make check-spares`` holds each level's routed layout to them. The 1.25 GHz grade's
grids and counts are given under Speed grades.

ECO 2, the masked interrupt status (specification, ECO 2), was made on release 1.4's routed top as a
metal-only change, and release 1.4's hand-off carries the ECO'd top. Bit i of IRQ_STATUS reads 1
only when error counter i is not zero and bit i of IRQ_MASK is 0; ``irq`` and every other register
behave as before. Since release 1.5 the change is part of the RTL and the interface manual
(commit b664a95), so both grades read the masked status; release 1.4's commit (123cd8a) keeps the
patch (``eco/eco2.patch``) and rebuilds the ECO. The table below gives ECO 2 as release 1.4 made
it.

.. list-table::
   :header-rows: 1

   * - what
     - ECO 2 in run release-1.4a
   * - spares taken
     - 13 at the top, by the AXI slave's read select: 8 NAND2x1, 4 OR2x2, 1 INVx1
       (``build/eco2/reports/patch.rpt`` names each; the spare check counts them as used)
   * - existing nets used
     - nets of the read select (its decode net ``_09453_`` among them, which one INVx1 spare
       inverts for eight of the gates) and nets that already carry a counter's status or its mask
       term; ``patch.rpt`` names them bit by bit
   * - masks changed
     - M1 (the V1 landings), V1, M2, V2, M3, V3 and M4; V4 to M9 and every base layer as released
   * - cells
     - none added, removed, moved or resized; the 13 spares' inputs leave their tie nets
   * - nets routed again
     - 117: 41 whose pins changed and 76 neighbours on M2 to M4 that the router moved
   * - proof
     - the patched layout's netlist equals the patched RTL's synthesis (before routing), and
       sign-off's equiv and rtl checks pass on the ECO'd top

A later metal fix starts from the ECO'd top (``build/eco2/results``) and takes the spares that the
spare check still counts as free.

Hand-off views
--------------

``make handoff`` gathers the views of both levels of both grades into ``build/handoff``, or the
folder that ``HANDOFF`` names, one folder for each grade (``grade_1125``, ``grade_1250``), from the
final layouts of one run (``RUN`` for the top and ``BANK_RUN`` for the partition) and from the
sign-off runs on those layouts. The files carry the grade's configuration name (``kvsu_1250.gds``,
``kvsu_bank_1250.lef`` and the rest), and the modules inside keep theirs. Release 1.2's top views
came from the ECO'd database and its sign-off run ``kvsu_eco1``, and release 1.4's from the top
after ECO 2 (``kvsu_eco2``); releases 1.3 and 1.5, which carry those changes in their RTL, take them
from the flow's top (``HANDOFF_TOP=kvsu_NAME`` gives the top after an ECO of that name). On the checkout's own build it first brings both
levels up to date. ``HANDOFF_BUILD`` can name another build folder (with ``flow`` and
``signoff`` below it), which is then only read. The target stops on the first view that is
missing, and on a sign-off run whose inputs do not hold the final layout of its level. Nothing
under ``build`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
     - from
   * - GDS
     - ``kvsu/kvsu.gds``, ``kvsu_bank/kvsu_bank.gds``
     - the flow's GDS merge (``make kvsu-final``, ``make kvsu_bank-final``)
     - each level's final layout, the partition's merged into the top's
   * - LEF
     - ``kvsu/kvsu.lef``
     - ``write_abstract_lef`` in ``flow/top_views.tcl``, run by ``make handoff``
     - the top's routed database
   * - LEF
     - ``kvsu_bank/kvsu_bank.lef``
     - ``write_abstract_lef`` in ``flow/views.tcl`` (``make kvsu_bank-views``)
     - the partition's routed database
   * - Liberty
     - ``kvsu/kvsu_slow.lib``, ``kvsu_typical.lib``, ``kvsu_fast.lib``
     - ``write_timing_model`` in ``flow/top_views.tcl``, run by ``make handoff``
     - the top's routed database and its extracted parasitics, with the partition's view of the
       same corner for the four instances
   * - Liberty
     - ``kvsu_bank/kvsu_bank_slow.lib``, ``kvsu_bank_typical.lib``, ``kvsu_bank_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl`` (``make kvsu_bank-views``)
     - the partition's routed database and its extracted parasitics
   * - netlist
     - ``kvsu/kvsu.v``, ``kvsu_bank/kvsu_bank.v``
     - the flow's final stage
     - each level's final layout, with the scan chains stitched
   * - partition clock latency
     - ``kvsu_bank/kvsu_bank_slow_latency.txt``, ``_typical_latency.txt``, ``_fast_latency.txt``
     - ``flow/views.tcl`` (``make kvsu_bank-views``)
     - the mean clock latency of the partition's registers at each corner, in ps
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef`` for each level
     - the sign-off command's extraction (``make kvsu-signoff``, ``make kvsu_bank-signoff``)
     - each level's final layout
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` for each level
     - copied from the committed constraints
     - the constraints of each mode
   * - port budgets
     - ``budgets.rst``
     - copied from the budgets manual
     - the partition's constraints
   * - latency report
     - ``latency.rst``
     - the netlist latency bench, run by ``make handoff``
     - the final netlists of both levels
   * - record
     - ``runs.txt``, ``SHA256SUMS``
     - ``make handoff``
     - the run folders and the commit, and a checksum of every view

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).
Every timing view is written in a router session that loads one corner alone, because with several
corners loaded the fast view takes the slow corner's clock-to-output delays. The constraints are
the functional ones, read without their ``set_driving_cell`` lines, because the model would
count the clock port's driver into every arc. The Liberty files therefore model the
functional mode, and scan shift is timed from the netlists, the SPEF and the shift constraints.
Every timing arc through a macro rests on the macros' typical view with a 10% derate, so those arcs
are estimates.

The top's LEF gives the signal pins on the outline and blocks every layer that the layout uses
over the whole outline. Its supply pins hold the top's whole grid, from the cell rails to the M9
straps, and the chip connects to them on M9 at the bump sites above. The top's layout has no
supply ports of its own, so the session that writes its Liberty views adds ``VDD`` and ``VSS``
ports to its copy of the database, and each view then states both supply pins as the partition's
views do. The partition's LEF gives its
signal pins on M5 along the edge that faces the spine and its supply pins on the M6 straps.

Since release 1.3 the partition's inputs carry minimum delays (``app_*`` 15 ps, ``rdesc_*``
12 ps, ``adesc_*`` 22 ps, ``rst_n`` 30 ps, ``scan_in`` 45 ps, against the register nearest the
partition's mean clock arrival, in both modes), which the budgets manual derives from the top's
layout. The partition's own hold repair leaves those paths that much less padded, so its Liberty
views carry larger hold requirements at these inputs, which the top meets in its own timing and
flat timing confirms. A top other than this one must meet the views' hold arcs as they stand.

Beside its Liberty files, the flow writes the mean clock latency of the partition's registers at
each corner (``kvsu_bank_CORNER_latency.txt`` in the build's views folder, in ps, without derates),
measured in the same session as the view. The top's clock tree balances its own registers against
the partitions' pin arrival plus that latency. The hand-off carries these files from release 1.2
on; release 1.1's did not. The views of a release are written by ``make handoff`` in its release
run, as the run records say. The
latency report of run clean-4 gives read latency 5, dispatch 6 and append visibility 5 on all 16
sub-banks.

Partition abstract in the four placements
-----------------------------------------

The four partitions are copies of one abstract, the partition's LEF and its Liberty view of each
corner. The north copies are mirrored about the x axis (MX) and the south copies are not (R0), and
every origin lies on the placement grid of the specification. ``make abstract-study`` measures the
abstract in each placement from a run's top layout and sign-off outputs, and writes its tables to
``build/abstract/RUN/abstract_study.rst``. It reads the checkout's own build unless
``ABSTRACT_BUILD`` names another build folder. It fails on a missing input, on a report line that
it cannot read, on sign-off outputs that were not made on the measured layout and on every miss of
the rules below. ``make case-abstract`` moves ``u_bank3`` by
half an M5 pitch in a copy of the top's DEF, and the study must then fail on that copy's pins.

.. list-table::
   :header-rows: 1

   * - item
     - measured from
     - valid where
   * - pins
     - the LEF's pins placed as the top's DEF places the instance, against the DEF's tracks
     - the centre line of every signal pin lies on a track of its layer
   * - router markers
     - the top's detailed-route report, whose count must equal the last count in the route log
     - no marker touches the outline grown by the 1.08 um halo
   * - supply straps
     - the M6 to M7 vias of the top's supply nets over the outline
     - every M6 strap of both nets has a via, and no via misses the partition's pins
   * - static drop
     - the top's sign-off IR results at the instance
     - at most 2.0% of the supply, the top's share
   * - timing
     - flat timing and the abstract, for each port group
     - flat slack is not negative, and the abstract reads better setup or hold slack than flat
       timing by no more than the top's repair margin for that check
   * - clock
     - flat timing, the mean arrival at the registers on both sides of the data pins
     - the two means lie within 44.4 ps (5% of the period) of each other

The timing margins are those that the top's repair keeps on the abstract (SETUP_SLACK_MARGIN and
HOLD_SLACK_MARGIN of the top's settings, 30 ps and 6 ps), which the study reads from the settings.
An abstract that reads better than flat timing by more than them can hide a flat miss from a top
that is closed on it.

The flat figures follow the method of flat timing. The final netlists of both sign-off runs are
read with the partition's parasitics under each instance and the top's at the top, and timed in
one router session per corner with the top's constraints of the mode. The abstract figures time the
same top netlist and parasitics with the partition's Liberty view of the corner. The figure of a
port group is the worst slack of the paths through its pins, or at the view's inputs of the paths
that end on them. Setup is taken at the slow corner and hold at the fast one, in functional mode
for every group and in shift mode as well for the scan chain pins. The top registers of a partition
are those that drive its data inputs or capture its data outputs, and its port registers are those
behind the same pins in the flat netlist. Clock arrivals are late at the slow corner and early at
the fast one. The abstract's estimate of the port registers' arrival is the arrival at the
instance's clock pin plus the view's own clock latency at its lowest clock slew
(``max_clock_tree_path`` of the slow view and ``min_clock_tree_path`` of the fast view). These are
the latest and the earliest sink of the partition, not the mean that the top's clock tree balances.

The figures below are from run clean-4, whose own checks ran ``make abstract-study`` on its build
at commit 25a7cdc.

.. list-table::
   :header-rows: 1

   * - instance
     - placement (um)
     - signal pins on tracks
     - router markers
     - M6 to M7 vias, VDD and VSS
     - M6 straps joined
     - drop at the top, VDD and VSS (%)
   * - ``u_bank0``
     - MX at (1.728, 221.4)
     - 672 of 672
     - 0
     - 950, 950
     - 50 of 50
     - 1.54, 1.57
   * - ``u_bank1``
     - MX at (219.456, 221.4)
     - 672 of 672
     - 0
     - 925, 950
     - 50 of 50
     - 0.72, 1.43
   * - ``u_bank2``
     - R0 at (1.728, 2.16)
     - 672 of 672
     - 0
     - 950, 950
     - 50 of 50
     - 1.54, 1.75
   * - ``u_bank3``
     - R0 at (219.456, 2.16)
     - 672 of 672
     - 0
     - 925, 950
     - 50 of 50
     - 0.79, 1.61

The pins, the router markers, the straps and the drop meet the rules in all four placements. The
east copies meet one M7 VDD strap fewer than the west copies (925 vias against 950), because their
origin lies 217.728 um east, which is not a whole number of M7 strap pitches (5.4 um). Every M6
strap of theirs is still joined. The drop is largest at ``u_bank2`` on VSS (1.82%), the top's worst
point.

.. list-table::
   :header-rows: 1

   * - instance
     - port group
     - setup, flat (ps)
     - setup, abstract (ps)
     - abstract less flat
     - hold, flat (ps)
     - hold, abstract (ps)
     - abstract less flat
   * - ``u_bank0``
     - append
     - 362.9
     - 359.8
     - -3.2
     - 49.1
     - 49.0
     - -0.1
   * - ``u_bank0``
     - descriptors
     - 346.6
     - 346.9
     - +0.4
     - 80.0
     - 79.2
     - -0.8
   * - ``u_bank0``
     - read data
     - 129.2
     - 118.1
     - -11.1
     - 91.3
     - 94.5
     - +3.3
   * - ``u_bank0``
     - errors
     - 381.6
     - 375.5
     - -6.1
     - 50.5
     - 52.3
     - +1.8
   * - ``u_bank0``
     - scan
     - 139.9
     - 142.1
     - +2.2
     - 107.1
     - 106.7
     - -0.4
   * - ``u_bank0``
     - scan, shift mode
     - 3551.0
     - 3553.2
     - +2.2
     - 107.1
     - 106.7
     - -0.4
   * - ``u_bank1``
     - append
     - 298.9
     - 299.8
     - +0.9
     - 50.5
     - 54.2
     - +3.7
   * - ``u_bank1``
     - descriptors
     - 349.6
     - 350.3
     - +0.7
     - 72.9
     - 71.9
     - -1.0
   * - ``u_bank1``
     - read data
     - 188.1
     - 181.4
     - -6.7
     - 38.0
     - 42.0
     - +4.0
   * - ``u_bank1``
     - errors
     - 347.8
     - 342.9
     - -4.9
     - 83.2
     - 85.4
     - +2.2
   * - ``u_bank1``
     - scan
     - 110.8
     - 113.4
     - +2.6
     - 116.8
     - 114.3
     - -2.5
   * - ``u_bank1``
     - scan, shift mode
     - 3521.9
     - 3524.5
     - +2.6
     - 116.8
     - 114.3
     - -2.5
   * - ``u_bank2``
     - append
     - 380.7
     - 377.2
     - -3.6
     - 40.7
     - 40.2
     - -0.5
   * - ``u_bank2``
     - descriptors
     - 408.2
     - 408.9
     - +0.7
     - 42.8
     - 42.0
     - -0.8
   * - ``u_bank2``
     - read data
     - 159.8
     - 146.1
     - -13.7
     - 98.2
     - 100.5
     - +2.3
   * - ``u_bank2``
     - errors
     - 368.1
     - 362.1
     - -5.9
     - 74.9
     - 76.7
     - +1.9
   * - ``u_bank2``
     - scan
     - 128.6
     - 129.2
     - +0.7
     - 92.4
     - 92.7
     - +0.2
   * - ``u_bank2``
     - scan, shift mode
     - 3539.7
     - 3540.3
     - +0.7
     - 92.4
     - 92.7
     - +0.2
   * - ``u_bank3``
     - append
     - 389.2
     - 396.2
     - +7.0
     - 27.0
     - 26.7
     - -0.3
   * - ``u_bank3``
     - descriptors
     - 398.8
     - 399.4
     - +0.6
     - 29.1
     - 28.1
     - -1.0
   * - ``u_bank3``
     - read data
     - 186.2
     - 175.0
     - -11.1
     - 40.1
     - 42.7
     - +2.6
   * - ``u_bank3``
     - errors
     - 268.4
     - 263.6
     - -4.8
     - 141.6
     - 144.0
     - +2.4
   * - ``u_bank3``
     - scan
     - 101.3
     - 99.6
     - -1.7
     - 93.4
     - 86.7
     - -6.7
   * - ``u_bank3``
     - scan, shift mode
     - 3512.4
     - 3510.7
     - -1.7
     - 93.4
     - 86.7
     - -6.7

Every flat slack is positive. The least hold slack is 27.0 ps (``u_bank3`` append) and the least
setup slack 101.3 ps (``u_bank3`` scan). Read through the abstract, setup differs from flat timing
by -13.7 to +7.0 ps and hold by -6.7 to +4.0 ps, so every group lies within the top's margins of
30 ps and 6 ps. The largest gains through the abstract are 7.0 ps of setup (``u_bank3`` append)
and 4.0 ps of hold (``u_bank1`` read data). Two effects add up
in these differences, and the study does not separate them. The port delays of the constraints
count from the mean clock arrival at the registers, which flat timing takes over the registers of
both levels and the abstract over the top's alone. On the paths between registers the view's arcs
can also come out a few picoseconds longer or shorter than the flat path through the partition.

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - port registers (ps)
     - top registers (ps)
     - port registers less top
     - abstract estimate (ps)
     - estimate less port registers
     - registers, port and top
   * - ``u_bank0``
     - slow
     - 440.2
     - 468.6
     - -28.4
     - 436.7
     - -3.5
     - 653, 589
   * - ``u_bank1``
     - slow
     - 449.4
     - 461.9
     - -12.5
     - 445.5
     - -3.9
     - 653, 589
   * - ``u_bank2``
     - slow
     - 458.0
     - 467.7
     - -9.7
     - 453.9
     - -4.1
     - 653, 589
   * - ``u_bank3``
     - slow
     - 473.4
     - 462.7
     - +10.7
     - 468.6
     - -4.7
     - 653, 589
   * - ``u_bank0``
     - fast
     - 245.0
     - 255.8
     - -10.8
     - 190.7
     - -54.3
     - 653, 589
   * - ``u_bank1``
     - fast
     - 251.6
     - 254.8
     - -3.1
     - 197.2
     - -54.4
     - 653, 589
   * - ``u_bank2``
     - fast
     - 258.1
     - 253.9
     - +4.1
     - 203.6
     - -54.5
     - 653, 589
   * - ``u_bank3``
     - fast
     - 269.7
     - 254.3
     - +15.4
     - 214.9
     - -54.8
     - 653, 589

Each copy has 653 port registers and 589 top registers on the two sides of its data pins. The port
registers lie within 28.4 ps of the top registers that they talk to (``u_bank0`` at the slow
corner), inside the 44.4 ps of the rule. The abstract's estimate runs 3.5 to 4.7 ps ahead of the
port registers at the slow corner and about 54 ps ahead at the fast corner. The partition's
earliest clock pins are those of its SRAMs, which are clocked ahead of their registers, and the
fast view's shortest clock path (``min_clock_tree_path``) is 53.4 ps at the lowest slew, against a
mean register latency of 119.7 ps at the fast corner.

The abstract is valid in all four placements of run clean-4, and the study lists no miss. In run
clean-1 (commit 02fd80b), when the top's hold margin was 5 ps, hold read through the abstract was up
to 6.1 ps better than flat timing, more than the margin in seven groups. In run clean-4, with the
estimates on the extraction rules and the margin at 6 ps, it reads at most 4.0 ps better. Hold at
the partition pins is judged by flat timing as well (``make flat-timing``), which ``make signoff``
runs.

Speed grades
------------

The block comes in two speed grades, built from the same RTL and bench: 1.125 GHz (``kvsu``, with
the partition ``kvsu_bank``) and 1.25 GHz (``kvsu_1250``, with ``kvsu_bank_1250``). A chip can take
either in the same place, as both grades keep the outline, the pins and their order at both levels,
the partition in the same four placements with one abstract, the bump sites and the spare cells'
kinds and clusters. What differs is below.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz
     - 1.25 GHz
   * - ``clk`` / ``axi_clk``
     - 888.9 / 1,777.8 ps
     - 800 / 1,600 ps
   * - port budgets of the top
     - as in the specification, in ns
     - the same figures in ns, so the block keeps the shorter share of each cycle
   * - partition's minimum input delays (budgets manual)
     - 15, 12, 22, 30, 45 ps
     - 8, 10, 13, 16, 34 ps
   * - macro power estimates, 256x128 / 256x64
     - 4.0 / 2.0 mW
     - 4.45 / 2.23 mW
   * - M8 strap pitch of the top's mesh
     - 8.64 um
     - 5.76 um (M9 and the bump sites unchanged)
   * - spare grid, partition / top
     - 15.552 / 19.008 um (reach 18 / 22 um), 2,304 / 3,692 spares
     - 12.096 / 12.096 um (reach 13 / 15 um), 3,635 / 7,651 spares
   * - SLVT share, unit / partition / top
     - 4.1% / 3.5% / 5.4%
     - 6.5% / 5.4% / 9.2%
   * - power at the workload, top with partitions (estimate)
     - 297.07 mW
     - 330.94 mW
   * - static drop, partition / top / sum, worst rail (estimate)
     - 0.286% / 1.756% / 1.998%
     - 0.397% / 1.652% / 2.048%
   * - hand-off views
     - ``build/handoff/grade_1125``, files named ``kvsu`` and ``kvsu_bank``
     - ``build/handoff/grade_1250``, files named ``kvsu_1250`` and ``kvsu_bank_1250``; the modules
       inside keep their names

The threshold-voltage share, power and drop are those of run release-1.7 at 1.125 GHz (release 1.8 has the same layout) and of run release-1.8 at 1.25 GHz. The outline, the pins
and their order, the partition abstract and its four placements, and the spare plan's kinds and
clusters are the same at both grades. The hand-off's constraints carry the
grade's core period at their head (``CORE_PERIOD``), which the constraints read.

Not yet closed
--------------

Release 1.8 (run release-1.8) passes the sign-off command at both levels of the 1.125 GHz grade
and at the 1.25 GHz partition. The 1.125 GHz grade passes flat timing in both modes and every own
check, and is signed off. The 1.25 GHz top fails sign-off's electrical check, as listed below, so
that grade is not. The
read latency, the dispatch delay and the append visibility are measured by the netlist latency
bench on the final netlists of each grade, for every partition and sub-bank, and equal the frozen
figures. The scan chains are stitched in the netlists, and the scan shift check passes through all
40 chains at both grades. These items are still open:

* The static IR drop and the power rest on estimated macro powers (4 mW per sub-bank macro and 2 mW
  per descriptor macro at 1.125 GHz, 4.45 and 2.23 mW at 1.25 GHz).
* The macros have a typical view only, so every timing arc through them is an estimate, with a 10%
  derate at both corners.
* The bump sites will be adjusted by the chip's physical design, and any other placement of them
  must be checked again at both levels.
* At 1.25 GHz the top's repair after routing delays the east stream and scan outputs to the hold
  that flat timing asks (the output budget), and left 23 east stream port buffers over the 320 ps
  edge limit in shift at the slow corner (372.6 ps, run release-1.8), as it timed them with the
  functional load of 4 fF. The repair now takes the shift load of 10 fF and a limit of 305 ps, as
  the global route's does; the top built so passes sign-off's timing group, but its flat hold falls
  to +3.3 ps, as the repair then times the outputs' hold at 10 fF (run steps-3), so that is open. Flat timing meets hold by
  11.1 ps, and the partition inputs meet their budgets by 8.0 ps or more, on the grade's top. The
  partitions' registers lie 8.2 / 11.9 ps after the top's ``clk`` registers there (slow / fast), after
  the trim took out one of the partitions' root delay buffers.
* ``axi_clk``'s tree has its root delay chain at the foot of the north channel, where the top's
  global route overflows. The trim after routing only swaps threshold voltages, so it meets the
  slow corner: the register means of the top's ``clk`` and ``axi_clk`` registers lie 2.4 and
  4.6 ps apart there at the two grades, but 10.0 and 17.4 ps at the fast corner, against the aim
  of 8 ps. ``axi_clk``'s delay chain loses a larger share of its delay at the fast corner than
  ``clk``'s longer wires, and no step of the trim moves the two corners apart.
* Sign-off times coupling capacitance as grounded and has no noise check. With the coupling of the
  top's extracted wires doubled at the slow corner, as if every neighbour switched against each net,
  the 1.125 GHz top meets setup by 24.6 ps, and with it left out at the fast corner hold by 1.5 ps,
  which its repair after routing now aims at at both grades; release 1.7's 1.25 GHz top met both
  (+8.6 and +4.6 ps), and the bound was not read on release 1.8's. The
  coupling between the top's M7 and the partitions' M6 (run coupling-levels-5) moves the worst
  slack by +0.5 ps for setup and 0.0 ps for hold at 1.125 GHz, and by -2.2 and -1.9 ps at 1.25 GHz,
  where the hold loss lies at the east stream outputs whose flat hold already misses.
* The partition's minimum input delays of the 1.125 GHz grade rest on the top's layout of run r12,
  less 6 ps, and those of the 1.25 GHz grade on the grade's first top. The 1.125 GHz top's repair
  after routing holds the partition's inputs to them at both grades; a top must still be checked
  flat, as ``make signoff`` does.
* Partition mutant 28 of the seed-2 draw and top mutant 92 of the sign-off draw survive the sign-off
  mutant check; ``kvsu_bank_reset_tb`` (CI) catches the first, and the project's own proof (CI)
  shows that the second changes no output.
