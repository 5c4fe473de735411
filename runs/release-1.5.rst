release-1.5: the first release run of 1.5, stopped at a hold miss of the 1.125 GHz top
=====================================================================================

``make signoff RECORD=1`` on a clean checkout of commit 9e6fa58, with the lock beside it, from
09:06 UTC on 2026-12-27. Both grades built side by side; the sign-off runs took turns.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        41 of 42 items passed, 130 s
           fail hold/shift/FF: -0.002522 ns (at least 0), s_axi_awaddr[6] to u_axi.write_address[4]$_DFFE_PP_/D; 1 of 22333 endpoints miss, by 0.002522 ns in all

The 1.125 GHz top (DEF sha256 ``300276d6...``, the layout of run grade-1125-3 bit for bit) missed
hold in shift mode by 2.5 ps at one endpoint. In shift the AXI inputs are timed from the register
nearest ``clk``'s mean into ``axi_clk``'s registers. Here the reference register's clock arrived at
236.4 ps and the capturing register's at 318.3 ps at the fast corner: ``axi_clk``'s registers lay
about 25 ps behind ``clk``'s in this layout (the routed trim read 275.8 against 250.1 ps), and the
leaf buffer ``clkbuf_leaf_7_axi_clk`` took 53.6 ps where the tree's other stages take about 20 ps.
The input's three hold buffers gave 52 ps, short by 2.5 ps. The flow's routed hold repair works on
the functional constraints and did not see the path.

A hold repair in shift mode after routing was tried first on a copy of the layout: the flow's
extraction read the worst shift hold at +8.4 ps, so the repair added nothing, while the layout
still changed. The fix taken is a fourth hold buffer on each AXI input of the 1.125 GHz top
(``HOLD_DELAY_STAGES``, commit 5ab73ee), about 13 ps at the fast corner; the 1.25 GHz top keeps
three, as run grade-7 built and signed it.

The run was stopped at 09:55 after the top's sign-off groups up to ``mutants`` (all passed but
``slack``), before drc, flat timing and the own checks of the 1.125 GHz grade, and before the
1.25 GHz top was routed. The release was run again from a clean checkout of commit c9865af
(run release-1.5a).
