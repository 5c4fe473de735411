eco-test-4: the metal-only ECO flow on the 1.125 GHz top of release 1.6
========================================================================

``make eco THREADS=3`` with the test change ``tests/cases/eco_status_unmasked.patch`` on the routed
1.125 GHz top of release 1.6 (DEF sha256 ``67528761...``, which ``eco/start.sha256`` now names),
built from the release's RTL in a build folder of its own, whose top DEF equals run release-1.6's
bit for bit. ``make eco`` ran from 21:37 to 22:01 UTC on 2026-12-27, then the eight ECO cases to
22:30.

.. code-block:: text

   eco: plan 1 is not equal to the patched synthesis; the next plan meets 2 counterexamples
   PASS eco proof: the patched layout's netlist (28 plan lines, 2 counterexamples met) equals the patched synthesis
   patch: 4 spares taken, 20 nets with changed pins, no cell added, removed or moved
   route: 26969 nets held as they are, 1874 in the region that the router may move, 20 nets touched, 0 of them with branches
   route: 0 markers left after mending
   PASS eco route: 37 nets changed (17 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 28852 nets as at the start

Seven of the eight cases failed as they should: ``case-eco-start``, ``case-eco-plan``,
``case-bench-clear-both-edges``, ``case-eco-spares`` (1,676 spares taken near the AXI slave),
``case-bench-irq-status``, ``case-eco-proof`` and ``case-eco-differences``. ``case-eco-splice`` could
not run: it breaks a via of a branch that the route made, and this route made none ("the route made
no branch, so the case cannot run"). The splice check was therefore not seen to fail on this top;
it was on release 1.5's (run eco-test-3).

Two plans were needed here against five in run eco-test-3. Not run: the bench runs on the ECO'd
netlists (``make eco-netlist-bench``), flat timing and the own checks on the ECO'd top
(``make eco-checks``), and sign-off, which a test change does not get.
