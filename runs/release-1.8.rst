release-1.8: release 1.8, the 1.125 GHz grade signed off, the 1.25 GHz grade not
===================================================================================

``make signoff RECORD=1`` on a checkout of commit 90ad52b, with the lock beside it, from 17:40 UTC
on 2026-12-28, in a copy of run release-1.7's build folder (its stages are taken again where their
inputs' content changed). The commit holds the 1.25 GHz top's routed clock steps and its repair
aims (runs steps-1 and steps-2). Both partitions and the 1.125 GHz top were not built again, their
inputs unchanged but for ``flow/hold_budget.tcl``, after which the 1.125 GHz top's route stage ran
again and gave release 1.7's database bit for bit (DEF ``bbe1372a...``).

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 84.2 ps        (1.125 GHz)
   flat timing func FF: worst hold slack 7.6 ps
   flat timing shift SS: worst setup slack 923.9 ps
   flat timing shift FF: worst hold slack 7.6 ps
   PASS own checks: 8 of 8
   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.125 GHz grade is signed off again, on release 1.7's layouts, with release 1.7's figures.

The 1.25 GHz top stopped in its second routing pass: ``coupling_hold`` asked for a pin by the name
of an output port that the new output budget had brought under its margin. Commit b48146c leaves
ports out of it; at 1.125 GHz no port comes under the margin, so that grade's layout does not
change. With the checkout moved to b48146c, ``make GRADE=1250 signoff-grade
SIGNOFF_TARGETS="kvsu-signoff flat-timing checks" RECORD=1`` built the 1.25 GHz top again from its
route stage (19:21 to 19:55 UTC, DEF ``8afef33c...``) and signed it off in the same build folder;
the partition's sign-off of the first call stands, its inputs unchanged.

.. code-block:: text

   clock steps (both passes): clk_partition_delay_1 taken out; the roots' swap tried and undone
   after the second pass and trim: clk 384.0/252.0 axi_clk 386.3/240.5 partitions 395.3/265.6
   hold budget: 5 partition inputs raised; coupling hold: 8 ends under 4 ps, 1 raised
   output budget: 1068 outputs lowered, by up to 48.5 ps
   FAIL  electrical   12 of 13 items passed
         fail slew/shift/SS: 23 pins over; worst output979/Y 0.3726 ns (at most 0.32)
   flat timing func SS / FF: 30.7 / 11.1 ps; shift SS / FF: 909.5 / 11.1 ps
   partition inputs, least flat less alone: append 9.4, append descriptors 8.0, read descriptors 8.2,
     reset 9.7, scan 19.3 ps
   clock means, flat: SS clk 399.9 axi_clk 395.3 partitions 408.1; FF 264.3 / 246.9 / 276.2 ps

The flat timing, partition inputs and clock means above were read with ``make flat-timing
partition-inputs clock-figures`` on the top's sign-off outputs once its timing group had passed,
before the run's own flat timing and checks.

The 1.25 GHz grade is not signed off: sign-off's electrical check fails on the top, with 23 east
stream port buffers over the 320 ps edge limit in shift. The repair that delayed the outputs for
the output budget timed them with the functional load of 4 fF; the global route's repair uses the
shift constraints' 10 fF and a limit of 305 ps. Against the figures that fell in release 1.6: flat
hold +11.1 ps (release 1.5: +9.8, release 1.7: -3.0), the partition inputs +8.0 ps at worst
(release 1.5: +3.1, release 1.7: -4.1); the clock means 17.4 ps apart at the fast corner (release
1.5: 9.6, release 1.7: 14.1), a further fall.

Commit e586a0c gives the output budget's repair the shift load and edge limit; run steps-3 built
the top with it, and sign-off has not been run on that layout. ``make ci`` passed all 17 steps in
2,069 s at commit 0a2aca0, beside this run.

The 1.25 GHz top's sign-off run ended at 21:02 UTC:

.. code-block:: text

   SIGNOFF FAIL kvsu_1250 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   top alone: setup +36.7 ps (func, SS), hold +8.6 ps (FF); power at the workload 330.97 mW; drop 1.652%

Then, at commit b48146c, the grade's own flat timing and checks:

.. code-block:: text

   flat timing func SS / FF: 30.7 / 11.1 ps; shift SS / FF: 909.5 / 11.1 ps
   PASS own checks: 8 of 8 (the abstract study passes in all four placements)

``RECORD=1`` renewed ``runs/signoff.csv`` (the 1.25 GHz top's row from this layout, though its
sign-off failed), ``runs/latency.rst`` and ``runs/latency_1250.rst``. Not run: ``make handoff``,
the coupling studies, the cell census and the ECO flow on this release.
