eco-test-1: the metal-only ECO flow on release 1.5's routed top
================================================================

ECO 2 is part of the RTL since commit b664a95, so its patch no longer applies and ``make eco``
needed another change to run on. This run gives the flow a test change kept as a test input,
``tests/cases/eco_status_unmasked.patch``, in which the four ERR_OVF bits of IRQ_STATUS (bits 0 to
3) ignore the mask again, as every bit did up to release 1.3. The patch changes one line of the AXI
slave, the model's IRQ_STATUS and the bench's two IRQ_STATUS checks. The start is the routed
1.125 GHz top built at commit 4b5ef81 (GRADE=1125, RUN=base, DEF sha256 ``1c2ace84...``, which
``eco/start.sha256`` now holds), copied into a build folder of its own. The flow is that of commit
9b9d179. ``make eco`` ran from 06:16 to 06:41 UTC on 2026-12-27 and the cases from 06:41 to 06:45.

The bench's ``irq_status`` run on the RTL with the patched bench and model fails with 20 errors, all
on IRQ_STATUS (``IRQ_STATUS bit 1 read 0, model counter 1 to 1, mask bit 1``), and passes on the
patched RTL (610 reads of IRQ_STATUS and IRQ_MASK, 122 changes of ``irq``). The other eleven runs of
the top's bench list pass on the patched RTL.

Changes tried first
-------------------

.. list-table::
   :header-rows: 1

   * - test change
     - result
   * - all twelve bits ignore the mask (ECO 2 reversed)
     - plan 1 not equal at all 12 bits; plan 2 stopped: ``u_axi.s_axi_rdata[9]$_DFFE_PP_ needs a
       spare AND2x2 at _19109_/B2, and no free one lies within 22 um``
   * - IRQ_STATUS bit 12 reads the OR of bits 11 to 0
     - plans 1 to 4 not equal; plan 5 stopped: no place in the fan-in of ``s_axi_rdata[12]`` takes
       the change with existing nets and at most two spares
   * - bits 10 and 11 ignore the mask
     - plan 4 proved (2 AND2x2) and routed with 0 markers, 22 nets changed, but no touched net kept
       wires above M4, so the route made no branch and ``case-eco-splice`` cannot run on it
   * - bits 0 to 3 ignore the mask, the plan's patterns as before
     - six plans not equal (bit 0 three times, then all four bits, bits 1 to 3 and bit 2); two more
       plans from the 11 counterexamples were not equal either

Each counter's zero flag reaches the read select as the AND of two AND5 gates (``_09325_`` and
``_09327_`` for ERR_OVF[0]). The plan's word patterns gave a counter zero, a value from 0 to 7 or any
value, and on every pattern that read IRQ_STATUS one AND5 gate alone, or the old net that ORs the
flag with the mask, matched the whole flag. Each counterexample removed one such choice and the
next plan took another. The patterns now give a bus a single set bit of its lowest 16 in a quarter
of the words, taken from the share of any values, so that each half of the flag is seen deciding
alone (``flow/eco/signatures.tcl``).

Twice the proof ended without an answer (``INCONCLUSIVE (exit 2): no-proof no relation between
the registers was found``), on plan 4 of bit 12 and plan 2 of bits 10 and 11, and the first time the
ECO stopped there. The register comparison named the differing registers both times (one and two),
so a proof without an answer is now followed by that comparison, and the ECO stops only where it
finds no register that differs. The same proof of the unpatched routed netlist against its own
synthesis passed in 29 s.

The logic flow's comparison stopped on the spares (``register spare_0_7_DFFHQNx1_0 is gone from the
patched netlist``), which the routed top holds since release 1.4. It now passes over them, and
``case-eco-plan`` runs again.

Result
------

.. code-block:: text

   release routed top: .../build/flow/kvsu/base/results/6_final.def, sha256 1c2ace844ddd46e2a08e459bbcb8fd2312860ebf829fa55708482f4673d8c05d
   Note: [FLOW-040] 16021 cells, 6376 of them registers, area 61165.9; the clock of 889 ps is met with 68 ps to spare
   eco differences: 2 registers differ: u_axi.s_axi_rdata[0]$_DFFE_PP_ u_axi.s_axi_rdata[2]$_DFFE_PP_   (plans 1 to 4)
   PASS eco proof: the patched layout's netlist (28 plan lines, 8 counterexamples met) equals the patched synthesis
   route: 25761 nets held as they are, 1747 in the region that the router may move, 20 nets touched, 4 of them with branches
   route: 0 markers left after mending
   branch landings that are the net's own kept via, drawn once: 2
   cells and supply wiring: as at the start
   PASS eco route: 75 nets changed (55 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 27467 nets as at the start
   PASS eco bench: irq_status on the rtl design
   PASS eco bench: irq_status on the synth design
   PASS eco bench: irq_status on the routed design

Plan 5 takes one AND2x2 a bit, each joining the two AND5 halves of the counter's zero flag:

.. code-block:: text

   u_axi.s_axi_rdata[0]: _18943_/B2 (was _09328_) takes AND2x2 spare_10_10_AND2x2_0 2.1 um from the pin: A _09325_, B _09327_
   u_axi.s_axi_rdata[1]: _18963_/B2 (was _09348_) takes AND2x2 spare_11_10_AND2x2_0 8.9 um from the pin: A _09345_, B _09347_
   u_axi.s_axi_rdata[2]: _18981_/B2 (was _09366_) takes AND2x2 spare_10_17_AND2x2_0 10.5 um from the pin: A _09363_, B _09365_
   u_axi.s_axi_rdata[3]: _18999_/B2 (was _09384_) takes AND2x2 spare_10_14_AND2x2_0 12.0 um from the pin: A _09381_, B _09383_

.. list-table::
   :header-rows: 1

   * - plan
     - spares
     - nets with changed pins
     - proof
   * - 1, 2
     - 2 AND2x2, 2 OR2x2
     - 18
     - not equal at bits 0 and 2
   * - 3
     - 3 AND2x2, 1 OR2x2
     - 19
     - not equal at bits 0 and 2
   * - 4
     - 4 AND2x2
     - 19
     - not equal at bits 0 and 2
   * - 5
     - 4 AND2x2
     - 20
     - equal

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
     - 1,732 spares taken; ``FAIL eco plan: u_axi.s_axi_rdata[0]$_DFFE_PP_ needs a spare OR2x2 at
       _18936_/C, and no free one lies within 22 um``
   * - case-bench-irq-status
     - ``FAIL bench: irq_status on the unmasked IRQ_STATUS``
   * - case-eco-proof
     - ``FAIL eco proof: the case's netlist is not proved equal to the patched synthesis`` (the A
       inputs of the AND2x2 spares of bits 0 and 1 traded)
   * - case-eco-splice
     - ``FAIL eco route: branch_1 of net _09325_ puts a VIA12 at (184941, 214155), within the cut
       spacing of the net's landing at (184923, 214155)``
   * - case-eco-differences
     - ``FAIL eco differences: ... names no differing point (verdict NOT-EQUIVALENT)``

Every case failed as it should. ``case-bench-irq-status`` now takes its unmasked slave from
``tests/cases/irq_status_unmasked.patch`` and runs the bench as it stands. ``make eco-signoff``
stopped on the test change, which has no configuration (``FAIL eco signoff: no configuration
signoff/kvsu_status_unmasked.toml for this change``).

Not done
--------

The ECO'd top was not signed off and ``make eco-checks`` was not run, since a test change has no
configuration. The logic flow ran to its plan only (``case-eco-plan``). The start is the top of
commit 4b5ef81, and the 1.125 GHz top of run grade-1125-2 (commit 3f2285f) was not tried;
``eco/start.sha256`` must be renewed once the release's layouts are final.
