steps-3: the 1.25 GHz top with the output budget's repair under the shift load
================================================================================

Run release-1.8's 1.25 GHz top failed sign-off's electrical check: the repair that delayed the east
stream outputs for the output budget, timed with their functional load of 4 fF, left 23 port
buffers over the 320 ps edge limit in shift at the slow corner (372.6 ps). Commit e586a0c gives that
repair the shift load of 10 fF and the limit of 305 ps (``OUTPUT_REPAIR_LOAD``,
``OUTPUT_REPAIR_SLEW``). This run built the grade's top at that commit from a copy of run
release-1.7's build folder, its route stage taken again from the global route
(``make GRADE=1250 RUN=steps-3 BANK_RUN=base kvsu-top``, 20:18 to 20:53 UTC on 2026-12-28;
DEF ``8472b145...``).

.. code-block:: text

   clock steps (both passes): clk_partition_delay_1 taken out
   after the second pass and trim: clk 385.0/253.4 axi_clk 388.5/241.1 partitions 399.0/267.5
   hold budget: 4 partition inputs raised; coupling hold: 8 ends under 4 ps, 1 raised
   output budget: 1068 outputs lowered, by up to 46.3 ps

The outputs' edges in shift at the slow corner, read by the project's own script on the flow's
extraction (``6_final.spef``) with the shift constraints: worst 177.1 ps at ``st_key0_data[179]``,
none over 320 ps. The same script on run release-1.8's top found 23 over, worst 374.2 ps, where
sign-off found 23 and 372.6 ps.

Sign-off's timing group on this layout (``signoff run ... --only timing``, its own ``--out``) passed
all 8 checks, the electrical check among them. Flat timing then read func +27.2 / +3.3 ps and shift
+908.1 / +8.6 ps: with the outputs timed at 10 fF in the repair, their paths read slower there than
at the functional 4 fF that flat timing uses, and the repair delayed them less, so flat hold fell
back under release 1.5's +9.8 ps. The edge limit and the hold of the outputs want the two loads
apart: the load for the limits and the functional load for the hold.

Not run: the rest of sign-off and the own checks on this layout.
