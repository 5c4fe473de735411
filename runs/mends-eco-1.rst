mends-eco-1: release 1.6's two RTL mends as an ECO on release 1.5's 1.25 GHz top
===================================================================================

An attempt to keep release 1.5's 1.25 GHz layout, which met every figure of the grade, and make the
two RTL mends of release 1.6 on its routed database, from 03:10 to 05:50 UTC on 2026-12-28, with the
working tree of commit 97dc2c0 and its later ECO changes (``make GRADE=1250 RUN=r15 BANK_RUN=base
kvsu-top TOP_ECO_PATCH=eco/mends.patch``; the variable was then a default of the grade).

- The top laid out from the RTL with ``eco/mends.patch`` taken back, in a worktree of commit 24f4883
  and again in the tree, gave release 1.5's 1.25 GHz top: the same databases at every stage and the
  same DEF (sha256 ``81f8d966...``; ``d5762758...`` without its first line, a comment that the router
  wrote in one build and not in the other).
- The metal-only flow found 14 registers with a new next state and stopped: no place in the fan-in of
  ``u_axi.s_axi_bresp[0]`` took the change with existing nets and at most two spares (the write
  response's code now follows a new write during a handshake).
- The logic flow then needed what no earlier ECO had: a removed register (``last_valid``, now
  ``count != 0``), which leaves its scan chain; clock gates whose enable changes (the queue's
  enqueue, which the order rule decides, enables 132 gate copies on 9 nets); routed nets behind
  the removed register, which no new logic may read (``count[3]`` changed, though no drawn pattern
  showed it); cells of two outputs in the sweep of dead logic; and new logic reading only unchanged
  nets, as a replaced net had closed a loop. The final plan: 15 registers and 132 gate copies get the
  patched function in simulation (16,640 patterns), 39 cells added, 44 removed, 149 nets touched.
- The incremental route of those nets ended with 11,344 violations, most of them where more nets
  than tracks met at the queue, by (205, 209) to (223, 220) um; the repair found setup at -74.1 ps
  (``count[3]``, behind the new adders and a weak inverter that now drove more loads), and its first
  detailed route grew to over 41,000 violations. It was stopped.

Not reached: the repair's end, fill, the proof against the patched synthesis, sign-off and the
studies. The scripts stay in the tree (``TOP_ECO_PATCH``, eco.mk's logic flow), outside the build and
CI; the grade's top is laid out from the tree's RTL as in release 1.6.
