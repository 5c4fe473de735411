coupling-levels-1: coupling between the top and its partitions
================================================================

The top ``kvsu`` routes signals up to M7 and the partition ``kvsu_bank`` up to M6, and each level is
extracted alone at sign-off. Neither extraction sees the other level's wires: the top's M7 over the
partitions and its spine and channel wires beside their edges, or the partitions' M5 and M6 wires
beneath and beside them. This run measures what those wires change, on the layouts of run
release-1.4a (commit 123cd8a, flow run ``base`` of both levels and their sign-off netlists), with
the study of commit 5de9907:

.. code-block:: text

   make coupling-levels COUPLING_TOP_DIR=/var/cache/rel14a-build/flow/kvsu/base \
     COUPLING_BANK_DIR=/var/cache/rel14a-build/flow/kvsu_bank/base \
     COUPLING_SIGNOFF=/var/cache/rel14a-build/signoff COUPLING_OUT=/var/cache/coupling-levels/coupling-levels-1
   make case-coupling-levels (the same three folders)

Method
------

The partition's components, signal pins, nets and supply wires are placed into a copy of the routed
top under each of ``u_bank0`` to ``u_bank3``, with the prefix ``u_bankN/`` and the origin and
orientation of the top's COMPONENTS (FS for ``u_bank0`` and ``u_bank1``, N for the others). The
partition instances stay in the top with an abstract that has no obstructions, so each top net keeps
its pin on the instance. Each boundary connection stays two nets that meet on the partition pin.

Three layouts are extracted by the router as the flow's final stage does (the platform's cut
resistances, model 0 of ``rcx_patterns.rules``, one extraction for every corner): the top alone with
the real abstract, the partition alone, and the merged layout. The merged SPEF is split into the
top's nets and each placement's own, with the prefix removed. A coupling to a net of the other level
becomes ground capacitance on the net's own node, as the timer grounds every coupling. The merged
extraction runs with ``-allow_connection_faults``, since it refuses the touching pins otherwise. A
fourth extraction, the partitions under the top's supply nets alone, tells the straps' share.

Both views are timed by the project's flat timing script, functional mode, setup at SS and hold at
FF, at ``CORE_PERIOD`` 888.9 and 800 ps. The study's timing script sources it unchanged, hands its
``read_spef -path`` each placement's own SPEF in the merged view, and carries on past its exit on a
negative slack, which the 800 ps runs reach. The alone view reads the partition's SPEF under all
four placements, as flat timing does. The
constraints time the ports from the register nearest the mean clock arrival, and the merged wires
moved that choice to another register (``u_bank0`` in place of ``u_bank3`` at SS, a partition
register in place of ``g_station[0]`` at FF). The second register's reconvergence credit moved the
ports by up to 28.6 ps in a first pass, so the merged runs keep the registers of the alone runs.

Capacitance
-----------

Changes over 0.01 fF, from ``changes.tsv``:

.. list-table::
   :header-rows: 1

   * - nets
     - nets changed
     - added (fF)
     - largest (fF)
   * - top, east streams
     - 5
     - 0.3
     - 0.11
   * - top, read data
     - 18
     - 0.6
     - 0.08
   * - top, append broadcast
     - 11
     - 0.6
     - 0.13
   * - top, descriptor dispatch, AXI and others
     - 92
     - 39.3
     - 1.86
   * - partition, four placements
     - 29,215
     - 4,562.9
     - 2.17

The top's buses gain almost nothing, because in this layout none of them runs over a partition. The
top's M7 crosses a partition on 52 nets, each for its whole height of 139.32 um (read off the top's
DEF): AXI wires over the edges beside the channel and scan ports over ``u_bank2``. They make the
largest top changes (``scan_out[17]`` +1.86 fF of 19.8 fF, the AXI wires up to +1.30 fF). The
partitions gain far more, and
99.2% of it (4,527.9 fF) comes back with the top's supply nets alone in place of its whole layout:
the top's M7 straps over the partition's M6, which the partition's own extraction lacks. The clock
nets gain too (``clknet_1_1_0_clk`` +1.5 fF of 26.6 fF). Only 18 nets keep a coupling to the other
level, 1.34 fF in all, between the partitions' read data outputs and top wires beside them at the
spine (two of these are east stream bits). The smallest coupling kept is 0.10 fF, and wires that
cross on the next layer show only as ground capacitance: ``rd_data[222]`` gains 2.17 fF under the
straps with no coupling kept.

Timing
------

Worst slack in ps, alone / merged (change), of the paths through the nets that the other level
changes, from ``summary.tsv``. Hold is the same at both periods.

.. list-table::
   :header-rows: 1

   * - paths through
     - nets
     - setup at 888.9
     - setup at 800
     - hold
   * - top, east streams
     - 5
     - 117.2 / 118.7 (+1.5)
     - 28.3 / 29.8 (+1.5)
     - 58.1 / 58.4 (+0.3)
   * - top, read data
     - 18
     - 224.9 / 219.3 (-5.6)
     - 136.0 / 130.4 (-5.6)
     - 88.4 / 91.5 (+3.1)
   * - top, append broadcast
     - 11
     - 256.3 / 255.8 (-0.5)
     - 167.4 / 166.9 (-0.5)
     - 61.0 / 60.7 (-0.3)
   * - top, descriptor dispatch
     - 30
     - 435.8 / 436.0 (+0.2)
     - 346.9 / 347.1 (+0.2)
     - 42.7 / 42.7 (+0.0)
   * - top, AXI
     - 33
     - 210.3 / 209.3 (-1.0)
     - 32.5 / 31.5 (-1.0)
     - 35.7 / 36.4 (+0.7)
   * - top, scan ports and others
     - 29
     - 140.3 / 131.1 (-9.2)
     - 51.4 / 42.2 (-9.2)
     - 53.4 / 53.9 (+0.5)
   * - ``u_bank0`` beneath the top
     - 7,207
     - 69.3 / 68.7 (-0.6)
     - -19.6 / -20.2 (-0.6)
     - 14.6 / 14.7 (+0.1)
   * - ``u_bank1`` beneath the top
     - 7,528
     - 73.9 / 72.8 (-1.1)
     - -15.0 / -16.1 (-1.1)
     - 13.6 / 13.6 (+0.0)
   * - ``u_bank2`` beneath the top
     - 7,074
     - 69.3 / 68.7 (-0.6)
     - -19.6 / -20.2 (-0.6)
     - 14.6 / 14.7 (+0.1)
   * - ``u_bank3`` beneath the top
     - 7,406
     - 73.9 / 72.8 (-1.1)
     - -15.0 / -16.1 (-1.1)
     - 13.6 / 13.6 (+0.0)
   * - every endpoint
     - 60,480
     - 50.5 / 50.1 (-0.4)
     - -38.4 / -38.8 (-0.4)
     - 6.8 / 6.8 (+0.0)

.. code-block:: text

   coupling levels table: 888.9 ps setup: worst 50.5 ps alone, 50.1 ps merged; largest loss at one
     endpoint -16.11 ps (g_station[3].u_read.beat_data[222]$_DFF_P_/D); 25313 of 60480 endpoints lose 0.5 ps or more
   coupling levels table: 888.9 ps hold: worst 6.8 ps alone, 6.8 ps merged; largest loss at one
     endpoint -1.43 ps (u_bank1/g_subbank[2].u_subbank.read_data[128]$_DFF_P_/SI); 3247 of 60476 endpoints lose 0.5 ps or more

The largest single loss, 16.1 ps of setup, is a read data bit from ``u_bank3``. Its BUFx2 output
buffer drives ``rd_data[222]``, which the top's supply straps load with 2.2 fF more (13.0 to
15.2 fF). Its delay grows by 5.9 ps and the wire's by 2.9 ps, the capture register's setup time by
3.6 ps with the slower edge, and the partition's clock arrives 3.1 ps later. The path keeps 520.6 ps.
The worst slack of the design moves by 0.4 ps at either period, and hold by none. The level-alone
view reads 50.5 / 6.8 ps where sign-off's flat timing read 55.6 / 6.6 ps, the difference between
the router's extraction and sign-off's, which is why both views here use the router's.

What the method leaves out
--------------------------

* Couplings are grounded at factor 1, as in sign-off and flat timing. No Miller factor (0 to 2 for
  opposite or same switching), no switching windows and no crosstalk delay or glitch are counted.
  Doubling the 1.34 fF of kept cross-level coupling, as for neighbours switching against each
  other, would add as much again on 18 nets.
* Wires crossing on the next layer (the top's M7 over the partition's M6) are ground capacitance in
  this extraction, so they could not switch against each other even in a timer that counts
  crosstalk. Sign-off's own extraction, a different engine, was not run on the merged layout.
* The two halves of each boundary connection overlap on the pin's 24 nm by 84 nm shape, and the
  overlap is counted on both nets. The extraction reports each of the 2,688 pins as a fault and no
  other. The vias of the mirrored placements are not mirrored, which leaves them as they are, since
  every via that the partition uses is symmetric.
* The supply straps of both levels are ground. Neither layout has floating fill, so none is counted.
  The top's extraction alone sees empty space beneath its M7 over a partition: the abstract's
  obstructions change nothing (the same SPEF with and without them).
* One extraction serves every corner, as ASAP7 has one set of rules. Only the functional mode was
  timed, and only on release-1.4a's layouts. The 800 ps runs read those layouts at the faster
  period and stand for no layout of the 1.25 GHz grade.
* The merged runs keep the alone runs' port reference registers. Left free, the constraints choose
  others and the ports move with the choice, not with the wires.

Checks
------

The merge checks that every partition pin lies on a wire end of its top net in the merged layout
(2,688 pins) and that every partition wire lies inside its placement. The extraction must report
exactly one fault a pin, and the split must hold every net of both levels (26,370 top nets and
17,509 in each placement). ``make case-coupling-levels`` moves ``u_bank1`` 48 nm east, one M5
track, in a copy of the top's DEF, and the merge fails on it as it should:

.. code-block:: text

   PASS case-coupling-levels: the check failed as it should
     FAIL coupling levels: u_bank1/adesc_data[0]: no wire of the top's net _08313_ ends on the pin (M5 318720 221400 318744 221484)
     FAIL coupling levels: u_bank1/adesc_data[10]: no wire of the top's net _08323_ ends on the pin (M5 321600 221400 321624 221484)

The shift mode, a layout of the 1.25 GHz grade and a noise check were not run.
