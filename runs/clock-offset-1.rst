clock-offset-1: the offset between clk and axi_clk, and the clock ports' driver
===============================================================================

Release 1.2 left ``axi_clk``'s registers ahead of ``clk``'s at the fast corner, and the crossing
from ``error_clear`` into ``clear_seen`` held by 5.2 ps at sign-off, under the top's margin of
6 ps. The runs below are layout runs of release 1.3's RTL, each followed by sign-off's timing,
clock and power checks (``signoff run --only``); the means are sign-off's figures
(``clock_arrival_CLOCK_func_CORNER_ns``), midway between the early and the late arrival with the
constraints' derates.

The driver
----------

Release 1.2 put the difference down to the clock ports' modelled driver, because sign-off's report
line for ``clk (in)`` read 35.5 ps at the fast corner and the router's 7.4 ps. Timed on the same
parasitics, the two read the same:

.. code-block:: text

   router, sign-off's SPEF          23.09   34.76    6.34    6.34 ^ clk (in)
                                            93.27   29.18   35.52 ^ clkbuf_0_clk/A
   sign-off                  2   23.0927    0.0347    0.0355    0.0355 ^ clk (in)

The driver's own delay is 6.3 ps in both. Sign-off's report prints output pins only, so its port
line holds the 29.2 ps of the 140 um wire down the channel as well. The router's and sign-off's
means of every register, on sign-off's SPEF, agree within 0.1 ps. What differed were the wires:

* the technology LEF gives the cut layers no resistance, so the flow extracted the routed wires
  without the vias, which sign-off counts; the clock trees are deep in vias;
* the roots were balanced at the slow corner alone, on placement estimates, with LVT delay
  buffers, and ``axi_clk``'s tree, a chain of delay buffers over a small tree, loses a larger
  share of its delay from the slow corner to the fast one than ``clk``'s, whose long wires keep
  theirs.

Runs
----

.. list-table:: Sign-off's means, slow / fast corner, ps
   :header-rows: 1

   * - run
     - change
     - ``clk``
     - ``axi_clk``
     - ``clk`` less ``axi_clk``
   * - release-1.2
     - none
     - 436.0 / 274.4
     - 434.4 / 257.4
     - 1.6 / 17.0
   * - clk1
     - balance at both corners, LVT and SLVT delay buffers, growth from release 1.2
     - 370.7 / 239.6
     - 398.7 / 249.4
     - -28.0 / -9.8
   * - r1
     - the tree's orphaned buffers removed before the balance; growth from clk1
     - 413.5 / 262.5
     - 427.2 / 266.2
     - -13.7 / -3.7
   * - r2
     - trim after detailed routing, on a flow extraction that the timer did not read
     - 409.4 / 257.7
     - 399.9 / 249.8
     - 9.5 / 7.9
   * - r3
     - the vias' resistance in the flow's extraction
     - 427.0 / 265.2
     - 425.9 / 253.4
     - 1.1 / 11.8
   * - r4
     - growth from r3
     - 452.6 / 292.3
     - 449.0 / 286.7
     - 3.6 / 5.6
   * - r5
     - as r4, another placement
     - 437.8 / 272.5
     - 429.9 / 264.0
     - 7.9 / 8.5
   * - r6
     - the partitions' clock pins taken off the tree builder's net
     - 400.6 / 254.3
     - 410.6 / 260.7
     - -10.0 / -6.4
   * - r12
     - clock ports' nets no longer spaced; placement not timing-driven
     - 433.2 / 274.1
     - 431.5 / 269.4
     - 1.6 / 4.7

In run r6 the flow's extraction read ``axi_clk``'s registers 8.8 ps sooner than sign-off's. The
whole difference lay on the port's own net, 140 um down the channel from the weak driver, which
was then spaced at twice the pitch: the flow extracted 17.1 fF there and sign-off 20.0 fF, and
the spacing was taken off the two port nets. The partitions' clock pins, as sinks of the tree
builder, had drawn the top's ``clk`` tree from 8 to 11 levels and its mean from 383 to 430 ps (flow,
runs r5b and r5).

Runs r14 to r19 tried to hold ``clk`` from coming later in the trim. The estimate at the clock tree
stage then left ``axi_clk`` 11 to 16 ps ahead of ``clk`` at the fast corner where the two met at
the slow one, and a threshold-voltage swap moves a root about twice as much at the slow corner as
at the fast one, so the trim cannot take that apart. Delay buffers of SLVT alone on ``axi_clk``
(run r15), and detour buffers whose wires add delay that the corners change little (runs r18 and
r19), did not close it at the estimate and were not kept. The trim may therefore make ``clk``
later, up to 428 ps in the flow's extraction, release 1.2's 436.0 ps as sign-off reads it less the
7.4 ps by which sign-off read the mean later than the flow in run r12.

In release 1.3's second run (release-1.3b) the four partitions' clock pins lay 35 ps apart at the
slow corner, as their lines from the trunk differ, and a register of ``u_bank0`` came 46.4 ps from
the mean of both levels' registers, over the 44.4 ps of the skew check. The trim now also draws the
four pins together by swaps of their feed and pin buffers (in run r21, 35 to 9 ps at the slow
corner), and setup repair aims 15 ps past zero, as the abstract study needs.

.. list-table:: Release 1.3, sign-off's means (run release-1.3)
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 422.6 ps
     - 265.4 ps
   * - ``axi_clk``
     - 427.7 ps
     - 271.7 ps
   * - apart
     - 5.1 ps
     - 6.3 ps

The top's worst hold at sign-off is +8.5 ps over all paths, those between the clocks among them, and
flat timing reads +8.4 ps. The record release-1.3 gives the rest.
