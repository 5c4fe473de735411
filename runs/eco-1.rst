eco-1: the error counter clear as an ECO on release 1.1's routed top
====================================================================

Release 1.1 clears an error counter at both ``clk`` edges that see the one ``axi_clk`` cycle of
the clear, so an event registered at the first of them is lost. Release 1.2 clears at the first
edge only (specification, ECO 1). The change is one register and the clear condition of the twelve
counters, made by ``make eco`` on the routed top that make rebuilds from the frozen scripts. Its
start is checked against release 1.1's layout: the DEF that the rebuilds gave in this work and in
run release-1.2 has the checksum of run release-1.1's (``082628e8...948259b``, in
``eco/release-1.1.sha256``). The figures below are those of run release-1.2, which equal those of the
ECO's earlier runs eco1-1 and eco1-2.

Bench
-----

The ``clear`` run of the bench reads all twelve counters after events at edges c - 2 to c + 2 of a
clear, bursts of one event a cycle with clears at ten phases, ERR_FULL with two events at one edge,
ERR_LATE carried through 0xFFFF, and each counter cleared alone. On release 1.1's RTL it fails, as
it must (``make case-eco-clear-frozen``, and the first run in the simulator):

.. code-block:: text

   ERROR edge 1686 ...: read of 0060 gave 00000000/00, expected 00000001/00
   ERROR edge 2462 ...: read of 0060 gave 00000013/00, expected 00000014/00
   ERROR edge 69244 ...: read of 0060 gave 00000007/00, expected 00000008/00
   BENCH FAIL

Every miss is one event, the one registered at edge c. On the patched RTL the run passes in the
simulator and in Verilator (1.2 to 2.2 s), and with the eleven other runs in the sign-off bench
check. ``make eco-netlist-bench`` passes it on the patched RTL and on the ECO's synthesized and
routed netlists. Coverage is 100% of lines and branches. Mutants: 30 of 30, and 19 of 20 in
control logic, where the survivor is mutant 92 of the AXI slave, which the project's proof shows to
change no output. Two further draws (seeds 2 and 3) were run on the patched design; seed 3 left two
survivors (bit 6 of ERR_FULL stuck at 0, and the start-order compare of the descriptor queue), and
the ``clear`` run was extended until both were caught (30 of 30 and 20 of 20 for both draws).

Patch
-----

``build/eco1/reports/patch.rpt``:

.. code-block:: text

   changed registers: 192
   added registers: 1 (u_errors.clear_seen$_DFF_P_)
   added cells: 40
     AND4x1_ASAP7_75t_R 1
     AND5x1_ASAP7_75t_R 2
     AO21x1_ASAP7_75t_R 12
     INVx1_ASAP7_75t_R 25
   replaced nets: 12, each feeding changed registers alone and driven now by the new logic
   removed cells: 28 (twelve AND2, sixteen buffers)
   PASS eco plan: 192 changed and 1 added registers get the patched function

The patch placed 41 cells with every start cell locked (the largest move from a cell's mean place
12.95 um), took out 259 fill cells and decaps around them, routed 59 nets again with no router
violation, and filled the gaps with 304 fill cells. The extracted timing met the release's margins
(setup 41.4 ps against 30, hold 9.5 ps against 6, no limit broken), so no repair ran.

.. image:: ../doc/images/kvsu_eco1.png

*The ECO region (``make eco-picture``): the 41 new cells in red over M2 and M3, in the spine west of
a descriptor macro (hatched) and beside its pins.*

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run release-1.2
   * - cells added
     - 93 at most
     - 41
   * - cells removed
     - 28 at most
     - 28
   * - cells resized
     - 13 at most
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 150 at most
     - 82

The frozen check keeps ports, pins, pin order, outline, clock tree and placement against release
1.1's routed DEF, and the layers V7, M8, V8 and M9, with 1 clock-tree and 28 placement exceptions.

Timing and power
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run release-1.1)
     - release 1.2 (run release-1.2)
   * - partition, setup / hold
     - +61.7 / +12.9 ps
     - +61.7 / +12.9 ps (the same layout)
   * - top, setup / hold (sign-off)
     - +91.8 / +7.2 ps
     - +53.2 / +5.2 ps
   * - flat, func, setup / hold
     - +94.0 / +7.2 ps
     - +53.2 / +5.2 ps
   * - flat, shift, setup / hold
     - +772.8 / +7.2 ps
     - +772.8 / +5.2 ps
   * - power at the workload, top with partitions
     - 298.177 mW
     - 298.180 mW
   * - cells of the top, routed
     - 31,241
     - 31,254

Both worst paths of the ECO'd top run through the new logic. Setup (slow corner) runs from the core
reset register through the buffered reset net into the new AO21 of counter 0 and on through the
replaced clear net:

.. code-block:: text

   u_reset.core_rst_n$_DFF_P_/CLK        0.4578
   ... load_slew7227/Y (BUFx2, 12 loads, slew 174 ps)   0.8432
   eco1__19582_/Y (AO21x1)               0.9222
   eco1__19583_/Y (INVx1)                0.9946
   u_errors.g_counter[0].value[4]$_SDFF_PP0_/D   1.2005
   data required time                    1.2537
   slack (MET)                           0.0532

Hold (fast corner) is the new crossing from ``axi_clk`` into ``clear_seen``:

.. code-block:: text

   u_axi.error_clear[10]$_DFF_P_/CLK     0.2489
   eco1__25443_/Y (AND5x1)               0.3195
   eco1__25444_/Y (INVx1)                0.3266
   u_errors.clear_seen$_DFF_P_/D         0.3268
   clear_seen/CLK 0.3069, uncertainty 0.0080, library hold 0.0067
   slack (MET)                           0.0052

The router's extraction gave this path 18.1 ps, so the ECO's repair, which aims at 6 ps, left it.
Sign-off reads 12.9 ps less, because it gives the clock ports the delay of their modelled driver
(35.5 ps on ``clk`` and 24.7 ps on ``axi_clk`` at the fast corner, against 7.4 and 6.5 ps in the
router), which does not cancel on a path between the two clocks. The same cause puts ``axi_clk``
ahead of ``clk`` at the fast corner (integration notes, Not yet closed). The hold slack of 5.2 ps
is met, but it is below the release's margin of 6 ps as sign-off reads it.

Failed on the way
-----------------

* A structural comparison of the two syntheses found 3,434 registers with changed cones and 5,792
  new gates, as synthesis maps unchanged logic differently from run to run. Nets are now paired by
  simulation against the routed top, with equal sources.
* The router's own command for taking on a new netlist made 6,371 scan flip-flops plain again and
  took out the scan output buffers, as the synthesized netlist has no scan. It is not used.
* The first patch rebuilt the counters' output gates, 254 cells. Finding one net per counter whose
  replacement gives all sixteen registers their function brought it to 40 cells.
* Moving the loads of each replaced net to a new inverter left it driving 16 loads, and the new
  cells' mean places were pulled about 230 um east by the reset net: setup -511.9 ps before repair,
  -185.4 ps after the router's repair. With the new logic driving the replaced net and its buffers,
  setup was -465.7 ps before repair, and the repair reached +35.2 ps with about 210 buffers and 55
  hold buffers across the top. Nets of more than eight pins are now left out of the mean place,
  and a net that exists in several buffered copies is taken from the copy nearest the replaced
  gate. Setup before repair became 41.4 ps.
* Repair then still ran where every margin was met: it added 97 buffers and 18 hold buffers across
  the top and took setup from 41.4 to 31.2 ps. It now runs only where a margin or a limit is
  missed.
* The timing reports read the constraints before extraction, so the port budgets took a reference
  register chosen without wires (hold -86 ps at ports), and the first extraction did not reach the
  timer. The ECO now reads the routed release's constraints and extracts for timing at once.
* A plan without one input of the OR of the twelve clears passed the plan check, as a 12-input OR
  of uniform random bits is 1 in all 256 patterns. Two of the four lanes of 64 patterns now give
  the sources a 1 a sixteenth of the time and a 0 a sixteenth of the time (``make case-eco-plan``).
* The frozen table's exception for fill cells matched no change, as fill is not counted, and failed
  the frozen check; it was taken out. The first sign-off of ``kvsu_eco1`` then failed only its
  record, having no row; the run with ``RECORD=1`` wrote it.

Not checked: the clear run with a clear cut by a reset (``reset_sweep`` covers cut clears),
saturation of any counter but ERR_LATE, and clears whose address and data handshakes come at
different edges.
