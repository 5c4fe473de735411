steps-2: run steps-1 with the partition input budgets, the coupling hold and a first output budget
=====================================================================================================

Run steps-1 with the routed repair's aims of the 1.125 GHz top added at 1.25 GHz
(``HOLD_BUDGET_MARGIN = 10``, ``COUPLING_HOLD_MARGIN = 4``) and a first form of
``output_budget`` in ``flow/hold_budget.tcl``, which lowered the east streams' and scan outputs'
minimum output delay by the difference of two means at the fast corner: both levels' registers
against the top's. It ran on 2026-12-28 with the working tree of commit 9a72766, from the same copy
of run release-1.7's build folder and global route as run steps-1
(``make GRADE=1250 RUN=steps-2 BANK_RUN=base kvsu-top``, 16:43 to 17:16 UTC).

.. code-block:: text

   clock steps (both passes): clk_partition_delay_1 taken out; the roots' swap tried and undone
   after the second pass and trim: clk 383.1/251.4 axi_clk 386.4/240.5 partitions 397.9/266.2
   hold budget: 6 partition inputs raised to their budget and 10 ps
   output budget: fast corner means 251.8 ps of the top's 6073 registers, 262.7 ps of both
     levels' 25573, outputs lowered by 10.9 ps
   coupling hold: 8 ends under 4 ps without the coupling, 1 raised

Read as run steps-1 was:

.. code-block:: text

   SIGNOFF PARTIAL kvsu_1250: 8 passed (timing group only); the top alone: output hold +49.3 ps
   flat timing func SS / FF: 28.5 / 1.5 ps; shift SS / FF: 908.0 / 6.3 ps
   partition inputs, least flat less alone: append 6.6, append descriptors 12.8, read descriptors 8.7,
     reset 7.4, scan 20.1 ps
   clock means, flat: SS clk 394.7 axi_clk 395.4 partitions 407.8; FF 259.5 / 246.9 / 273.3 ps

The output budget lowered the outputs' delay by 10.9 ps, but their hold read 35.9 ps in the flow
(``st_key1_data[25]``), so the repair had nothing to do, and flat timing read 1.5 ps there. The
flow times the outputs from one of the top's registers, whose clock path the outputs' registers
share, and the check takes back 21.1 ps of pessimism for it; flat timing times them from a
partition register, late arrival 283.5 ps, with no shared path. ``output_budget`` as committed in
90ad52b times each output from the top register nearest both levels' mean without that credit and
lowers its delay by the difference: on this run's final database the flow then read 2.9 ps at
``st_key1_data[25]``, where flat timing read 1.5 ps.

Not run: the rest of sign-off, the own checks, power and drop on this layout.
