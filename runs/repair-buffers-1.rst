repair-buffers-1: the top's repair buffers, the rule behind them and the buses' coupling
=========================================================================================

The top's own cells grew from 16,178 synthesized to 31,254 routed in run release-1.2, and 12,270 of
them were repair cells (run clean-4). This record finds the rule behind the largest group, takes it
out, plans the three buses' routing so that what that rule guards against is held by the routing,
and measures the coupling before and after. The runs r1 to r21 were layout runs of both levels on
the release 1.3 RTL, each followed by a sign-off run of the timing, electrical, power and, from r9
on, equivalence checks (``signoff run --only``) and by the studies below. The whole flow took about
two to twelve minutes a run, so each change was judged on the routed layout and sign-off's figures
rather than at global route.

The rule
--------

The global route's design repair of release 1.2 reports, in ``5_1_grt.log``:

.. code-block:: text

   [INFO RSZ-9970] Found 7 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   [INFO RSZ-9972] Found 7357 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 7137 buffers in 6942 nets.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. 730 pin(s) have such: s_axi_rdata[27] has 201.886. A stronger driver or a buffer cures it.
   [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins: axi_rst_n may move by 0.69 of the supply.

The router's repair keeps a rule of its own against crosstalk, its noise cures: every net that
enters a hardened block or runs over one must have edges of at most 71.3 ps at its pins, and a net
ahead of a set or reset pin must not move by a large share of the supply when its neighbours
switch. No limit of the specification or of sign-off asks for either, and sign-off times coupling
capacitance as grounded. ``scripts/coupling.py`` (``make coupling``) traces every net through
buffers to its root driver and its leaf loads and sorts the 6,872 ``load_slew`` buffers by bus:

.. list-table:: Buffers of the rule by bus, release 1.2
   :header-rows: 1

   * - bus
     - buffers
     - where
   * - read data converging on the crossbar
     - 4,093
     - 2,349 station to crossbar, 1,495 partition pin to station, 249 in the crossbar
   * - append broadcast
     - 871
     - 723 west port register to station
   * - east streams
     - 598
     - 558 east register to port, in the east column
   * - rest
     - 1,310
     - descriptor dispatch 388, AXI 89, other 833

The setting ``set_signoff_parts -noise_cures 0`` (the router's hook in ``tools/``) turns the rule off
at both levels; the partition had two such nets. In run r1 the global route's design repair put in
53 buffers in place of 6,539, and the top's repair cells fell from 12,270 to 6,095.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top repair cells
     - result
   * - release-1.2
     - none
     - 12,270 (clean-4)
     - the rule's 6,872 buffers
   * - r1
     - noise cures off
     - 6,095
     - kept; the top's own power 21.40 to 19.25 mW; stream outputs' edges reached 361 ps in
       shift against 320 ps (electrical failed)
   * - r2 to r6
     - repair of the port buffers for the shift constraints' 10 fF; clock and budget changes of the
       other records
     - 6,195 to 6,318
     - electrical passed
   * - r7
     - outputs' edges held 10% inside the limit (288 ps) in the flow
     - 7,097
     - not kept: 299 more slew buffers on the east streams; 305 ps (5%) kept
   * - r7a
     - every read-bus net from the partition pins on, spaced at twice the pitch
     - 6,195 (unchanged)
     - read bus share of coupling 0.481 to 0.215 (flow's extraction), nets over 0.5 from 2,513 to
       101; detailed route 9.7 minutes against 0.3; kept for nets of 50 um and more
   * - r10
     - the router's price of area per period lowered to 0.4
     - not finished
     - not kept: timing-driven placement put in 5,405 rebuffers against 5,066
   * - r11
     - placement not timing-driven
     - 5,537
     - kept: timing-driven placement had put in 5,066 rebuffers that stayed to the end; without it
       repair put in 3,735 slew buffers and 303 rebuffers, and setup was met by 57.1 ps in the flow
   * - r12
     - all of the above, with the fixes of the other records
     - 5,405
     - top's own power 19.58 mW

Two faults of the flow showed on the way, both found by sign-off's workload and equivalence checks
and mended at their cause (flow scripts, not the design): the scan enable's tree builder passed
through an inverter pair that placement repair had put on the enable and kept one of them, so AXI
registers shifted in functional use (runs r4 and r6); and the regrouping of scan chains walked back
from a scan output through a buffer that also fed the crossbar, and moved that buffer's input to
another station bit (runs r9 and r11). Equivalence passes at both levels from run r12 on.

The routing plan and the coupling bound
---------------------------------------

The plan is in the specification (Floorplan, Bus routing). The bound is that the top meets its
timing with its extracted coupling counted twice at the slow corner (every neighbour switching
against a net) and not at all at the fast corner (every neighbour switching with it), the
partitions by their views (``make coupling-timing``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - run r1 (cures off, no spacing)
     - run r3
   * - setup, slow corner, coupling doubled
     - -57.2 ps (one reset recovery path)
     - -109.9 ps (24 endpoints)
     - -56.0 ps (3 endpoints)
   * - hold, fast corner, coupling left out
     - +0.9 ps
     - -24.2 ps
     - +5.2 ps

The figures of the release are in its record (release-1.3).
