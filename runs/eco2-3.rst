eco2-3: ECO 2 proved before it is routed
========================================

Run release-1.4 (commit e2de7df) built ECO 2 on release 1.4's routed top, and sign-off of the ECO'd
top (``kvsu_eco2``) failed equiv, rtl, gatesim and routing (run record release-1.4). This run took
up both causes on that run's layouts: a copy of its build folder (both levels' DEFs with the
checksums of ``eco/start.sha256``), with the flow of commit c04bcd2 (22:20 to 23:25 UTC on
2026-12-26).

The plan was not proved
-----------------------

The plan judges each change by simulation on 16,640 patterns. For bits 1, 2, 3 and 10 of
``s_axi_rdata`` it took a pin whose function matched the patched one on every pattern where the pin
decides the register, but which a read of an error counter also reaches: ERR_COUNT[7] then read 2
where it held 0. Nothing proved the plan before its wires were drawn; sign-off's equivalence found
it after the whole ECO had run.

The ECO now proves the patched layout's netlist (the patch on the routed database, before any wire
is drawn) equal to the synthesis of the patched RTL, and where the proof fails it compares each
register with its namesake to list the registers whose next states differ, each with the values of
the register outputs and ports behind it. Each such counterexample becomes one more pattern of the
plan's simulation, so that the next plan must meet the patched function there too (``make
eco-proof``, at most six plans; ``flow/eco/signatures.tcl``).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - plan 1 (no counterexamples), proof against the patched RTL with the synthesis's stages as
       hints
     - not equal (bits 1, 2, 3, 10 differ); 4 counterexamples
   * - the counterexamples first read as register values (inverted at a QN pin)
     - the plan's check refused them: the patched netlist's next state was the opposite of the
       reported one for all four, and plan and patched netlists gave the same next state on all
       four, so the patterns could not steer the plan; read as the value of the register's output
       pin, the two netlists differ on all four, so that is how the report states them
       (``tools/README.rst``)
   * - plan 2 (4 counterexamples), proof against the patched RTL
     - no answer after about 400 s (exit 2: no relation found between the registers of the routed
       netlist and the RTL's)
   * - the same netlist, proved against the patched RTL's synthesis (mode ``replace``)
     - equal, in 27 s; release-1.4's plan against the same synthesis: not equal, in 41 s
   * - ``make eco``, round 1: plan 2, proof, route
     - proved; the route left 5 markers at six pins, which the next plan avoids
   * - round 2: plan 3 (4 counterexamples, six pins avoided), proof, route
     - proved; 0 markers after mending

The proof is thus against the patched RTL's synthesis; sign-off's equiv and rtl checks compare the
ECO'd top with that synthesis and with the RTL. The four bits' places in plan 3:

.. code-block:: text

   u_axi.s_axi_rdata[1]:  _19130_/A2 (was _09453_) takes OR2x2 spare_10_11_OR2x2_0: A _09453_, B _09512_
   u_axi.s_axi_rdata[2]:  _19150_/B2 (was _09541_) takes OR2x2 spare_10_10_OR2x2_0: A _09532_, B _09541_
   u_axi.s_axi_rdata[3]:  _19172_/A1 (was _09473_) takes NAND2x1 spare_10_10_NAND2x1_0: A _09551_, B inverted _09453_
   u_axi.s_axi_rdata[10]: _19306_/A1 (was _09473_) takes NAND2x1 spare_11_12_NAND2x1_0: A _09685_, B inverted _09453_

against release-1.4's OR2(``_09452_``, ``_09512_``), OR2(``_09532_``, ``_09540_``),
NAND2(``_09551_``, ``_09553_``) and NAND2(``_09685_``, ``net9498``).

The routing faults
------------------

Sign-off's routing check had found six V1 ``Cut Short`` markers and one M4 corner spacing on
release-1.4's ECO. Read from that layout:

- Each of the six cuts was drawn twice at one place: the net's own landing on the pin where a
  branch ends, which the router's session leaves out so that the branch can end there, and the
  branch's last via, which the router put on the same spot. The splice now keeps one cut where the
  two coincide (8 such landings in this run), and stops the stage where a branch cut lies nearer to
  a kept landing than the cut spacing (``case-eco-splice``).
- The M4 corner lay between ``net1842`` and a stub of ``_09656_``: the pin that the stub had led to
  left the net, and the pruning kept the stub because its far end met two elements of the net at a
  junction. The pruning now also takes off a wire with an end that meets nothing.

Result
------

.. code-block:: text

   PASS eco plan: 12 changed and 0 added registers get the patched function
   PASS eco proof: the patched layout's netlist (88 plan lines, 4 counterexamples met) equals the patched synthesis
   route: 23730 nets held as they are, 2608 in the region that the router may move, 41 nets touched, 13 of them with branches
   route: 0 markers left after mending
   PASS eco route: 117 nets changed (76 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 26267 nets as at the start
   PASS eco bench: irq_status on the rtl design
   PASS eco bench: irq_status on the synth design
   PASS eco bench: irq_status on the routed design

Sign-off of this layout with ``--only frozen,equiv,rtl,routing,goals``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  rtl          6 of 6 items passed, 82 s
   PASS  frozen       17 of 17 items passed, 92 s
   PASS  routing      6 of 6 items passed, 451 s
   ERROR goals        5 of 10 items passed

The goals on cells added, removed, moved and resized (0) and on nets routed again (117, the figure of
this run, which the configuration now holds) passed; the other five goals read figures of checks
that ``--only`` left out. Spares used: 13 (8 NAND2x1, 4 OR2x2, 1 INVx1), as in release-1.4.

Cases
-----

``case-eco-proof`` trades the existing nets of two spare inputs in the proved plan, patches the
routed top with it and must see the proof refuse it: it did (``FAIL eco proof: the case's netlist is
not proved equal to the patched synthesis``). ``case-eco-splice`` adds a branch cut 18 nm beside a
kept landing and must see the splice stop (``... puts a VIA12 at (184779, 216963), within the cut
spacing of the net's landing at (184761, 216963)``). ``case-eco-differences`` gives the
counterexample reader a report with no differing point and must see it fail. A first form of the
proof case moved one input to another net; the patch refused it first, because the nets with
changed pins then differed from the plan's (40 against 41), so the case traded two inputs' nets
instead.

Not done
--------

This run did not sign the ECO off whole: that is run release-1.4a, which repeats this ECO from an
empty build folder.
