eco-test-5: the ECO flow and its eight cases on the 1.125 GHz top of run hold-budget-3
========================================================================================

``make RUN=hb3 BANK_RUN=base eco`` with the test change ``tests/cases/eco_status_unmasked.patch`` on
the routed 1.125 GHz top of run hold-budget-3 (DEF ``08358d12...`` without its comment line, which
``eco/start.sha256`` names), from 04:57 to 05:11 UTC on 2026-12-28, then the splice case's own
change (``tests/cases/eco_status_core_ready.patch``, ``ECO_NAME=eco_branch``) to 06:15, and the eight
ECO cases to 06:32, with the working tree of commits 97dc2c0 to e0ce018.

- The test change: plan 1 not equal (2 counterexamples), plan 2 proved with 4 spares and 20 nets, all
  of them routed again whole (their
  wires lay on M1 to M4), so no branch, and 0 router markers. The splice case's route left 0 markers too.
- The splice case's change: plan 1 not equal to the patched synthesis (8 registers), plan 2 proved
  with 14 spares and 26 nets; the route made ``branch_1`` on ``core_ready``'s net (``_09234_``), and
  the splice kept every other net, cell and supply wire as at the start (71 nets changed, 45 of them
  moved neighbours, on M1 to M4).
- Each of the eight cases failed as it should: ``case-eco-start``, ``case-eco-plan``,
  ``case-bench-clear-both-edges``, ``case-eco-spares`` (1,676 spares taken near the AXI slave),
  ``case-bench-irq-status``, ``case-eco-proof``, ``case-eco-differences``, and ``case-eco-splice``,
  whose cut 18 nm beside the landing of ``branch_1``'s net the splice refused ("within the cut spacing
  of the net's landing").

The release's 1.125 GHz top is this layout if its DEF equals ``08358d12...`` without the comment
line (run release-1.7 gives the figure). Not run: the netlist benches, eco-checks and sign-off of
the ECO'd tops.
