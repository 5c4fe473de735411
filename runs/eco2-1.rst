eco2-1: the masked interrupt status as a metal-only ECO
=======================================================

ECO 2 changes IRQ_STATUS to read ``error_nonzero & ~irq_mask`` (specification, ECO 2). It was made on
the routed top of run spare-2, the layout that release 1.4 repeats, with ``make eco`` (ECO_KIND
metal). The start's checksum is that of spare-2's routed top (``eco/start.sha256``).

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

Routing, and why the ECO is not signed off
--------------------------------------------

The read select sits in the top's most crowded gcells (203% of what detailed routing can fill near
(220, 212) um at global route). Three ways of routing the new connections with the rest held were
tried; none left the layout free of violations, so ECO 2 stops before its final layout and is a
listed miss.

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
       violation lay kept from the next plan (four rounds)
     - 18, 26 violations: line-end keep-outs and corner spacing between the new wires and held
       nets at the pins, and a min-area stub that pruning left on a held net
   * - 3
     - as 2, with the signal nets that lie wholly on M2 to M4 within 5 um of the change left free to
       move, dangling via pads pruned, and every cell of a violating net kept from the next plan
     - 9, 3, 3, 3 violations by round; the fifth plan found no OR2 spare within the reach that kept
       its kind's reach whole. Best: 3 violations, two of a branch against a held net's line end on
       M4 and one min-area patch that the pruning left (mended since)

The aim of the masks (no mask above M4 changes) was held throughout: every wire taken off or added
lay on M1 to M4 with their vias. The frozen table's ``layers`` names the masks that must stay (V4 to
M9): a test on release 1.3's top showed one M5 segment taken out failing ``layer/M5`` with
``layers = ["M5"]`` and one M2 segment taken out passing it (run frozen-layers).

Failing cases
-------------

``case-eco-start`` stops the ECO on a start whose DEF differs from ``eco/start.sha256``, and
``case-eco-spares`` takes every free logic spare within 120 um of the AXI slave and must see the
plan stop, name the kind and the pin, and write no patched layout.

Not done
--------

No layout of ECO 2 was finished, so ``kvsu_eco2`` was not signed off, flat timing and the own checks
ran on the base top of release 1.4, and the ECO's timing, power and region picture are not given.
