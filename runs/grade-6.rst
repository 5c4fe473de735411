grade-6: the drivers of the long runs raised before routing
===========================================================

The top of run grade-5 with the drivers of long runs raised to x6 before global routing (commit
3500e25, in a clone of its own with the partition of run grade-4, which the rerun rebuilt bit for
bit; top flow 08:00 to 08:25 UTC on 2026-12-27). Where a spaced net, or a net on the chain of a
scan or command input, spans 100 um or more, its buffer or inverter driver below x6 becomes the x6
of its threshold voltage; 234 drivers changed.

.. code-block:: text

   drivers of long runs raised to x6: 234
   coupling bound: worst setup slack -55.0 ps with coupling x2 before sizing
   coupling bound: worst setup slack 32.9 ps with coupling x2 after sizing 319 cells; 35 ends could not gain
   clock trim, before: clk 393.0/253.5 axi_clk 348.0/213.4 ... partitions 371.3/245.2
   clock trim, after: clk 393.0/253.5 axi_clk 398.2/230.5 ... partitions 378.1/248.1
   worst slack max 21.04

.. list-table::
   :header-rows: 1

   * - coupling bound before the second pass, the flow's extraction
     - run grade-4
     - run grade-5
     - this run
   * - worst end
     - -47.6 ps, ``u_bank3/scan_in[1]``
     - -140.2 ps, ``u_axi.s_axi_rresp[1]`` (a detoured wire)
     - -55.0 ps, ``scan_out[10]``
   * - ends below zero
     - 15, 11 of them scan inputs
     - not counted
     - 12, no scan input

The scan inputs left the misses. The worst end is now a scan output's x2 port buffer, whose net the
rule did not reach, and then the east streams' key data and the read stations' beat data behind x1
inverters on short nets, where the long wire lies elsewhere on the path. The second pass still sized
319 cells to reach its 90 ps aim.

The clock balance still used run grade-4's growth figures. clk's registers grew 41 ps over the
balance's estimate at the slow corner and axi_clk's 18 ps, so axi_clk came 45 ps before clk; the
trim, which only swaps the root delay buffers' threshold voltages, closed that at the slow corner
and left axi_clk 23 ps before clk at the fast one. The same tree, routed in run grade-5 without the
raised drivers, grew 14 ps on clk: the figures move by that much between routings of one tree.
From this run the growth figures were derived again (commit 5454619).

Global routing overflowed at the foot of the channel between ``u_bank0`` and ``u_bank1``, above
the descriptor macros, where the clock roots' delay chains, the AXI inputs' hold buffer chains and
the spine's logic and spare ties meet. Five nets were routed longer than three times their span plus
60 um, none on a path that misses.

The sign-off run of this layout was stopped when run grade-7 superseded it, after 24 groups had
passed, timing among them: setup +24.0 ps and hold +10.5 ps in the functional mode, +869.2 and
+10.5 ps in shift. Not run: power, drop, drc, the goals and the record, flat timing and the own
checks.
