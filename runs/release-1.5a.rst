release-1.5a: the second release run of 1.5, stopped at a wider hold miss of the 1.125 GHz top
==============================================================================================

``make signoff RECORD=1`` on a clean checkout of commit c9865af, from 09:56 UTC on 2026-12-27,
with four hold buffers on each AXI input of the 1.125 GHz top (run release-1.5).

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        41 of 42 items passed, 292 s
           fail hold/shift/FF: -0.01277 ns (at least 0), s_axi_wdata[9] to u_axi.write_data[9]$_DFFE_PP_/D; 8 of 22333 endpoints miss, by 0.03642 ns in all
   coupling bound: worst setup slack -63.6 ps with coupling x2 before sizing
   coupling bound: worst setup slack -46.7 ps with coupling x2 after sizing 297 cells; 47 ends could not gain

The clock tree was built as in run release-1.5, but once routed ``axi_clk``'s registers lay 33 ps
behind ``clk``'s at the fast corner (the trim's figures 287.9 and 255.1 ps), 8 ps more than there,
and the fourth buffer did not cover it: eight AXI inputs missed hold in shift, by 12.8 ps at worst.
Between the two runs only the hold chains differ, and their fourth buffers stood with the others
at the foot of the north channel; the tree's growth over its estimate moved from 68 to 93 ps at
the slow corner.

A buffer count cannot follow a tree that moves this much from one routing to the next, so the
fix measures the routed layout instead: after routing, the inputs into ``axi_clk``'s registers are
repaired for hold in shift mode to 20 ps in the flow's extraction, with all other paths set apart
for that pass (commits 88e314c and 24f4883). The flow read +8.4 ps where sign-off read -2.5 ps on
the first run's layout, so the margin is wider than the 6 ps of the other repairs. On this run's
routed top the pass added 38 buffers and read +20.7 ps. The hold chains went back to three.

The 1.125 GHz top's coupling bound, met at +0.6 ps in release 1.4, misses in the flow's extraction
after the second pass by 46.7 ps; sign-off's reading was not made.

The run was stopped at 10:36 after the top's sign-off groups up to ``lvs`` and during the 1.25 GHz
top's routing; the release was run again from a clean checkout of commit 24f4883 (run
release-1.5b).
