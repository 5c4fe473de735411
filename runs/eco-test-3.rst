eco-test-3: the metal-only ECO flow on the 1.125 GHz top of release 1.5
========================================================================

``make eco THREADS=3`` with the test change ``tests/cases/eco_status_unmasked.patch`` on the routed
1.125 GHz top of run release-1.5b (commit 24f4883, DEF sha256 ``031cce14...``, which
``eco/start.sha256`` now names), copied into a build folder of its own, with the flow of commit
790bc14 (the planner of run eco-test-2). ``make eco`` ran from 11:06 to 11:35 UTC on 2026-12-27,
then the eight ECO cases to 11:39. The top of run eco-test-2 (``300276d6...``) was run release-1.5's,
which the release replaced.

.. code-block:: text

   eco: plan 1 is not equal to the patched synthesis; the next plan meets 3 counterexamples
   eco: plan 2 is not equal to the patched synthesis; the next plan meets 5 counterexamples
   eco: plan 3 is not equal to the patched synthesis; the next plan meets 7 counterexamples
   eco: plan 4 is not equal to the patched synthesis; the next plan meets 9 counterexamples
   PASS eco proof: the patched layout's netlist (28 plan lines, 9 counterexamples met) equals the patched synthesis
   patch: 4 spares taken, 20 nets with changed pins, no cell added, removed or moved
   route: 25703 nets held as they are, 1537 in the region that the router may move, 20 nets touched, 5 of them with branches
   route: 0 markers left after mending
   PASS eco route: 76 nets changed (56 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 27196 nets as at the start

Each of the eight cases failed as it should: ``case-eco-start``, ``case-eco-plan``,
``case-bench-clear-both-edges``, ``case-eco-spares`` (1,670 spares taken near the AXI slave),
``case-bench-irq-status``, ``case-eco-proof``, ``case-eco-splice`` and ``case-eco-differences``.

Five plans were needed here against four in run eco-test-2, as the simulation again passed plans
that the proof refused. Not run: the bench runs on the ECO'd netlists (``make eco-netlist-bench``),
flat timing and the own checks on the ECO'd top (``make eco-checks``), and sign-off, which a test
change does not get.
