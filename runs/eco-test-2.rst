eco-test-2: the metal-only ECO flow on release 1.5's 1.125 GHz top of commit 9e6fa58
====================================================================================

``eco/start.sha256`` now names release 1.5's routed 1.125 GHz top (DEF sha256 ``300276d6...``,
commit 9e6fa58, built with GRADE=1125 RUN=base and copied into a build folder of its own). On it
``make eco`` with the test change of run eco-test-1 (``tests/cases/eco_status_unmasked.patch``, the
four ERR_OVF bits of IRQ_STATUS ignore the mask) stopped in its first plan:

.. code-block:: text

   spares free: INVx1 446, INVx3 179, BUFx2 179, BUFx4 179, NAND2x1 402, NOR2x1 402, AND2x2 179, OR2x2 179, AOI21x1 223, OAI21x1 223, AO22x1 179, XOR2x1 179, DFFHQNx1 179, TIEHIx1 0
   changed registers: 4
   Error: spare_plan.tcl, 556 no place in the fan-in of u_axi.s_axi_rdata[0]$_DFFE_PP_ takes the change with existing nets and at most two spares

``case-eco-proof`` and ``case-eco-splice`` could not run without a plan, and ``case-eco-spares``
failed on that error instead of a missing spare.

Cause
-----

The plan looks for the place of a change among the gates within four levels of the register's D
pin. On the top of run eco-test-1 (DEF ``1c2ace84...``) the D pin of ``s_axi_rdata[0]`` was driven
directly by the AO32 gate that loads or holds the read data (``_18946_``). On the new top hold
repair has put a chain of three to five buffers between that gate and every ``s_axi_rdata``
register, five for bit 0 (``hold10879``, ``hold10327``, ``hold10326``, ``hold10133``,
``hold10132``). The four levels ended inside the chain, so the only places tried were the buffers'
inputs, where the change needs the whole patched read select and no spare or two can give it.

Fix
---

A buffer in the fan-in now costs no level (``flow/eco/spare_plan.tcl``, proc ``fan_in``), so the
search reaches the same logic as on a top without hold buffers. The test change is kept. Its bench
run ``irq_status`` on the release's RTL with the patched bench and model fails with 20 errors, all
on IRQ_STATUS (``IRQ_STATUS bit 1 read 0, model counter 1 to 1, mask bit 1``), and passes on the
patched RTL.

Result
------

The first plan was made at 09:09 UTC on 2026-12-27 (``make .../patch/plan.txt``), ``make eco`` ran
from 09:14 to 09:32 and the cases from 09:33 to 09:37, all with THREADS=3, on the flow of commit
9e6fa58 with the fix of commit a326f79.

.. code-block:: text

   release routed top: .../build/flow/kvsu/base/results/6_final.def, sha256 300276d67206d8557e60ff1355988e7bfdef6af9e87bd4ff9e6229ca453e9a3a
   Note: [FLOW-040] 16219 cells, 6376 of them registers, area 61222.6; the clock of 889 ps is met with 60 ps to spare
   eco differences: 3 registers differ: u_axi.s_axi_rdata[0]$_DFFE_PP_ u_axi.s_axi_rdata[1]$_DFFE_PP_ u_axi.s_axi_rdata[2]$_DFFE_PP_   (plan 1)
   eco differences: 2 registers differ: u_axi.s_axi_rdata[0]$_DFFE_PP_ u_axi.s_axi_rdata[2]$_DFFE_PP_   (plans 2 and 3)
   PASS eco proof: the patched layout's netlist (28 plan lines, 7 counterexamples met) equals the patched synthesis
   route: 25596 nets held as they are, 1600 in the region that the router may move, 20 nets touched, 4 of them with branches
   route: 0 markers left after mending
   branch landings that are the net's own kept via, drawn once: 3
   cells and supply wiring: as at the start
   PASS eco route: 62 nets changed (42 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 27170 nets as at the start
   PASS eco bench: irq_status on the rtl design
   PASS eco bench: irq_status on the synth design
   PASS eco bench: irq_status on the routed design

Plan 4 takes one AND2x2 a bit. For bit 0 it joins the two halves of counter 0's zero flag and
replaces the net that ORs the flag with the mask bit:

.. code-block:: text

   u_axi.s_axi_rdata[0]: _19051_/B2 (was _09472_) takes AND2x2 spare_10_10_AND2x2_0 3.7 um from the pin: A _09469_, B _09471_
   u_axi.s_axi_rdata[1]: _19070_/B2 (was _09491_) takes AND2x2 spare_11_10_AND2x2_0 9.1 um from the pin: A _09490_, B net9400
   u_axi.s_axi_rdata[2]: _19087_/B2 (was _09508_) takes AND2x2 spare_11_11_AND2x2_0 9.9 um from the pin: A _09507_, B net9402
   u_axi.s_axi_rdata[3]: _19104_/B2 (was _09525_) takes AND2x2 spare_11_15_AND2x2_0 15.6 um from the pin: A _09522_, B _09524_

.. list-table::
   :header-rows: 1

   * - plan
     - spares
     - nets with changed pins
     - proof
   * - before the fix
     - none
     - none
     - no plan (no place for bit 0)
   * - 1
     - 2 AND2x2, 2 OR2x2
     - 18
     - not equal at bits 0, 1 and 2
   * - 2
     - 4 AND2x2
     - 18
     - not equal at bits 0 and 2
   * - 3
     - 4 AND2x2
     - 18
     - not equal at bits 0 and 2
   * - 4
     - 4 AND2x2
     - 20
     - equal

In plan 1 bit 0 took an OR2x2 at ``_19045_/A`` (``_09351_`` and ``_09469_``), and in plan 3 an
AND2x2 of ``_09469_`` and the old net ``_09472_``. Both matched on every simulated pattern, and the
counterexamples removed them.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - what the check said
   * - case-eco-start
     - ``FAIL eco start: .../cases/eco/start.def is not the release's routed top (eco/start.sha256), so the ECO stops``
   * - case-eco-plan
     - ``FAIL eco plan: the planned patch misses the patched function at 16 registers``
   * - case-bench-clear-both-edges
     - ``FAIL bench: clear on the clear at both edges``
   * - case-eco-spares
     - 1,670 spares taken; ``FAIL eco plan: u_axi.s_axi_rdata[0]$_DFFE_PP_ needs a spare OR2x2 at
       _19045_/A, and no free one lies within 22 um that leaves the reach of its kind whole``
   * - case-bench-irq-status
     - ``FAIL bench: irq_status on the unmasked IRQ_STATUS``
   * - case-eco-proof
     - ``FAIL eco proof: the case's netlist is not proved equal to the patched synthesis`` (the A
       inputs of the AND2x2 spares of bits 0 and 1 traded)
   * - case-eco-splice
     - ``FAIL eco route: branch_1 of net _09469_ puts a VIA12 at (189693, 215235), within the cut
       spacing of the net's landing at (189675, 215235)``
   * - case-eco-differences
     - ``FAIL eco differences: ... names no differing point (verdict NOT-EQUIVALENT)``

Every case failed as it should.

Not done
--------

The ECO'd top was not signed off and ``make eco-checks`` was not run, since a test change has no
configuration. As in run eco-test-1, the plan's simulation passed three plans that the proof
refused, so the ECO used four of its six plans. The top's flow was not run again. Its results were
copied from a build at commit c1f8605 whose DEF has the checksum that ``eco/start.sha256`` holds,
and the stamp of ``flow/cts_post.tcl`` was renewed by hand, because its one change since then (the
hold chains at their loads) applies to the 1.25 GHz grade only.
