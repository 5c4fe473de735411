eco2-1: the masked interrupt status as a metal-only ECO
=======================================================

ECO 2 changes IRQ_STATUS to read ``error_nonzero & ~irq_mask`` (specification, ECO 2). It was made on
the routed top of run spare-2, the layout that release 1.4 repeats, with ``make eco`` (ECO_KIND
metal). The start's checksum is that of spare-2's routed top (``eco/start.sha256``).

This record follows ECO 2 from its patch to its first routed layout. Its sign-off, the proof added
before routing and the mended splice are in run records release-1.4 and eco2-3; the ECO as
released, signed off, with the spares and nets it uses, its masks, its frozen figures against their
goals, timing and power before and after and a picture of its region, is in run record
release-1.4a (SIGNOFF PASS for ``kvsu_eco2``, 13 spares, M1 to M4, 0 cells changed, 117 nets
routed again against a goal of 117, worst slack and power unchanged to 0.1 ps and 0.001 mW).

Patch and bench
---------------

``eco/eco2.patch`` (447 lines) changes one line of the AXI slave, the model's IRQ_STATUS, the
interface manual's IRQ_STATUS row and the rule for a read that follows a mask write, and adds the
bench run ``irq_status``: six counters made non-zero, 33 mask patterns set and cleared, each read
at the first three edges after the write response and again, and ERR_LATE cleared under four masks,
610 reads in all against the rule and the model, with an assertion that ``irq`` follows the rule
within two ``axi_clk`` cycles. On release 1.3's RTL with the patched bench and model the run fails
on IRQ_STATUS alone (``make case-bench-irq-status``):

.. code-block:: text

   IRQ_STATUS read at axi_clk edge 1311 (planned 1311) gave 00000d4a/00, the rule gives 00000000 (mask fff, nonzero d4a)
   PASS case-bench-irq-status: the check failed as it should

On the patched RTL it passes in 0.45 s in the simulator, on the patched synthesized netlist in
1.55 s, and in Verilator with the bench, coverage and mutant checks of the ECO's sign-off
configuration (``ci-function-kvsu_eco2``: bench 16 of 16, coverage 3 of 3, mutants 2 of 2, the
known survivor 92). The sign-off bench allows twelve runs, so the ECO's configuration runs
``irq_status`` in place of ``random`` with seed 2, which the base top's sign-off keeps.

Plan
----

The plan stage finds the changed registers by simulation and then a place and a function for each.
The first simulation, 256 patterns drawn bit by bit, never made the 14-bit read address equal to
IRQ_STATUS's word, so no register looked changed. Word patterns, where a register or port bus is
zero, small or random as a whole, found ten of the twelve with 2,048 patterns and all twelve with
16,384, with 7 to 18 patterns in which each register's patched and routed functions differ. For
every bit the plan then took a pin of the read select fed by a decode or zero-flag net and put in
its place an OR2 of two existing nets, a NAND2 with an inverter, or a NOR2, each function checked on
the patterns where the pin decides the register. The planned netlist is simulated again before the
layout is touched:

.. code-block:: text

   changed registers: 12
   spares used: 13 to 19 by round
   PASS eco plan: 12 changed and 0 added registers get the patched function
   patch: 13 spares taken, 40 to 48 nets with changed pins, no cell added, removed or moved

Routing
-------

The read select sits in the top's most crowded gcells (203% of what detailed routing can fill near
(220, 212) um at global route). The new connections were routed in a session where the rest is held
as fixed wiring; the route stage judges by the markers that remain after the router's mending
(``finish_route``).

.. list-table::
   :header-rows: 1

   * - attempt
     - what was held, what was routed
     - result
   * - 1
     - every other net as fixed wiring; pins that left a net took the wires that led only to them;
       a net that gained a pin got a branch to its nearest kept pin
     - 13 pins with no access point at first (other nets' M2 over every track of the pin); with
       the nets that lie wholly on M1 to M4 routed again and the anchor's landing left out, 1 pin
       with none, then 114 violations, most of them the split net shorting its own branch
   * - 2
     - as 1, the net's landings on its pins left out of the session, and the spares on whose nets a
       violation lay kept from the next plan
     - 18, 26 violations by round: line-end keep-outs and corner spacing between the new wires and
       held nets at the pins, and a min-area stub that the pruning left on a held net
   * - 3
     - as 2, with the signal nets that lie wholly on M2 to M4 within 5, then 10 um of the change
       free to move, dangling via pads and patches pruned, and every cell of a marked net kept from
       the next plan
     - 9, 3, 3, 3 violations in the router's last iteration by round at 5 um. At 10 um the mending
       left 6 markers in round one and none in round two, which the stage first misread from the
       last iteration's report as 8 violations; judged by the mending (commit e2de7df), round two
       routes (run eco2-2)

Run eco2-2, the second round on spare-2's top, which release 1.4 repeats:

.. code-block:: text

   route: 23730 nets held as they are, 2605 in the region that the router may move, 45 nets touched, 14 of them with branches
   route: 0 markers left after mending
   PASS eco route: 111 nets changed (66 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 26273 nets as at the start

Every wire taken off, added or moved lies on M1 to M4 with their vias, so no mask above M4 changes.
66 neighbours that lie wholly on M2 to M4 were moved; every other wire, the clock nets among them,
is as at the start. Sign-off's frozen check on this layout (``--only frozen``) passed 17 of 17
items: ports, placement, base layers, clock tree, pins, pin order, outline and the held layers V4
to M9, with no cell added, removed, moved or resized. The frozen table's ``layers`` names the masks
that must stay: a test on release 1.3's top showed one M5 segment taken out failing ``layer/M5``
with ``layers = ["M5"]`` and one M2 segment taken out passing it (run frozen-layers).

Equivalence, and why the ECO is not signed off
----------------------------------------------

Sign-off's equivalence check on run eco2-2's layout found 4 of the 12 changed registers wrong:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 101 s
           fail registers: 4 of 6376 registers' next states differ from the synthesised netlist: u_axi.s_axi_rdata[10], u_axi.s_axi_rdata[1], u_axi.s_axi_rdata[2], u_axi.s_axi_rdata[3]

The plan judged each way by simulation, and for these bits it took a pin of the read decode rather
than the counter's zero flag. For bit 1 it put OR2(``_09452_``, the mask bit) in place of the
decode net ``_09453_`` at an AO221 input, which stands in for ``_09111_``, an OR of four address
bits, by the mask bit: equal on every pattern where the pin decided the register, and wrong in
states near reset, which the counterexamples show (almost every register at 0). Two ways of making
the simulation see it were tried and not kept, since neither changed the plan: patterns that repeat
the states where the pin decides and draw the change's own sources anew, and sparse patterns near
the reset state. ``kvsu_eco2`` failed its equivalence in run release-1.4 as well. Run eco2-3 takes
up the cause: the plan is now proved before any wire is drawn, and a failed proof gives the next
plan its counterexamples.

Failing cases
-------------

``case-eco-start`` stops the ECO on a start whose DEF differs from ``eco/start.sha256``, and
``case-eco-spares`` takes every free logic spare within 120 um of the AXI slave and must see the
plan stop, name the kind and the pin, and write no patched layout.

Not done
--------

The layouts of this record were not signed off whole: eco2-2's was checked with ``--only frozen``
and ``--only equiv``. The ECO's timing, power and region picture are given in the record of the
release that carries it.
