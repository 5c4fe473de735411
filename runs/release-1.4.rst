release-1.4: release 1.4, both levels with spare cells, and ECO 2
==================================================================

``make signoff RECORD=1`` ran on a fresh clone of commit e2de7df, with the lock's folder beside it
and an empty build folder (21:01 to 22:23 UTC on 2026-12-26). The run built both
levels from synthesis to GDS with the spare cells (specification, Spare cells), ran the sign-off
command on each, flat timing and the project's own checks, renewed the recorded sign-off figures
(``runs/signoff.csv``, ``runs/latency.rst``), then ran ECO 2 on the routed top (specification,
ECO 2), the ECO's bench runs, its sign-off (``kvsu_eco2``) and flat timing and the own checks on the
ECO'd top (``eco-checks``). ``make signoff`` ended in failure, on the ECO's sign-off, so ``make
handoff`` was not run and this build is not the release: release 1.4 is run release-1.4a, whose
commit carries the ECO's proof and the mended splice (below). Both levels' DEFs
have the checksums of run spare-2 (``b2d38fd8...`` and ``b83f00f2...``), which ``eco/start.sha256``
holds for the top.

An earlier start at 20:44 UTC of commit 2113b54 was stopped during the top's build once ECO 2's
route was seen to close in run eco2-2 with the stage's judgement mended (commit e2de7df); it gave no
figure.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 55.6 ps
   flat timing func FF: worst hold slack 6.6 ps
   flat timing shift SS: worst setup slack 919.7 ps
   flat timing shift FF: worst hold slack 6.6 ps
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   NOTE utilization placed 52.1%, target 52% within 2.0 points
   NOTE SLVT share: top 6.3%, partition 3.5%, unit 4.3% of 100434 cells
   NOTE VDD: partition 0.289% + top 1.545% = 1.834% (at most 2.5%)
   NOTE VSS: partition 0.274% + top 1.755% = 2.028% (at most 2.5%)
   NOTE SS: mean arrival 424.0 ps over 25604 registers of clk; 4976 registers at the partition pins, the farthest 23.2 ps off
   PASS spares kvsu_bank: 2304 spares, 0 used, every logic kind within 18 um (largest 16.4 um, BUFx4), counts at or above the plan
   PASS spares kvsu: 3723 spares, 0 used, every logic kind within 22 um (largest 19.9 um, BUFx4), counts at or above the plan
   PASS the partition abstract is valid in all four placements
   PASS own checks: 8 of 8

The top's second pass sized 252 cells (``coupling bound: worst setup slack 48.2 ps with coupling x2
after sizing 252 cells``), and on the routed layout the buses' coupling bound is met (``make
coupling-timing``: setup +0.6 ps with the coupling doubled, hold +2.6 ps with it left out).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run release-1.3c)
     - release 1.4 (this run)
   * - partition setup / hold, sign-off
     - +57.6 / +11.1 ps
     - +56.0 / +13.3 ps
   * - top setup / hold, sign-off
     - +66.9 / +9.0 ps
     - +88.1 / +6.6 ps
   * - flat timing, func setup / hold; shift setup / hold
     - +63.8 / +9.0; +901.5 / +9.0 ps
     - +55.6 / +6.6; +919.7 / +6.6 ps
   * - register means, ``clk`` / ``axi_clk``, slow / fast corner (sign-off)
     - 426.4 / 424.0; 269.7 / 270.1 ps
     - 402.0 / 409.7; 257.2 / 250.3 ps (7.7 and 6.9 ps apart, within 8)
   * - coupling bound, setup with the coupling doubled / hold without it
     - -3.9 ps at 1 endpoint / +6.3 ps
     - +0.6 / +2.6 ps
   * - partition inputs, least hold above the assumed delay (``make partition-inputs``)
     - 3.6 ps (the reset)
     - 1.5 ps (the reset)
   * - supply drop, worst rail across the levels
     - 1.984% (VSS)
     - 2.028% (VSS)
   * - power at the workload / the top's own / the spares' leakage
     - 296.05 / 18.98 mW / none
     - 296.48 / 19.19 / 0.012 mW
   * - top repair / hold buffers (``make cell-census``); partition hold buffers
     - 5,300 / 1,816; 463
     - 5,466 / 1,470; 514
   * - partition utilization placed (routed); SLVT share of the unit
     - 51.3% (52.2%); 4.0%
     - 52.1% (53.0%); 4.3%
   * - skew at the partition pins, flat, slow corner
     - 27.8 ps
     - 23.2 ps
   * - spares, partition / top; largest reach of a kind
     - none
     - 2,304 / 3,723; 16.4 / 19.9 um

The spares' leakage is that of sign-off's power report (3.5 uW at the top, 2.1 uW a partition;
``make spare-leakage`` reads 2.2 and 3.5 uW). Power at the workload rose by 0.42 mW, where the aim
allowed the spares' 0.012 mW: the partitions' power rose by 0.054 mW each (66.741 against 66.687 mW),
most of it in clock and switching power, as their trees and wires moved with the spares, and the
top's own power by 0.21 mW. The aim is missed.

ECO 2
-----

ECO 2 ran on this run's routed top with the committed flow and repeated run eco2-2: the first plan's
route left 6 markers, the second plan routed with none.

.. code-block:: text

   release routed top: .../build/flow/kvsu/base/results/6_final.def, sha256 b83f00f2...
   changed registers: 12
   PASS eco plan: 12 changed and 0 added registers get the patched function
   patch: 13 spares taken, 45 nets with changed pins, no cell added, removed or moved
   route: 0 markers left after mending
   PASS eco route: 111 nets changed (66 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 26273 nets as at the start
   PASS eco bench: irq_status on the rtl design
   PASS eco bench: irq_status on the synth design
   FAIL eco bench: irq_status on the routed design

Sign-off of the ECO'd top (``kvsu_eco2``) passed the frozen check (17 of 17: no cell added, removed,
moved or resized, V4 to M9, the clock tree, pins and outline as at the start), slack, electrical,
LVS and IR, and failed where the plan's logic is wrong:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 4 of 6376 registers' next states differ from the synthesised netlist: u_axi.s_axi_rdata[10], u_axi.s_axi_rdata[1], u_axi.s_axi_rdata[2], u_axi.s_axi_rdata[3]
   FAIL  gatesim      21 of 24 items passed
           fail final/test=clear: ... ERR_COUNT[7] read 00000002, model allows 0 to 0
   FAIL  rtl          5 of 6 items passed

The bench sees what equivalence proves: the change made for bit 1 at a pin of the read decode also
alters bit 1 of an error counter's read (ERR_COUNT[7] read 2 where it holds 0). The plan's choices
had been judged by simulation on 16,640 patterns, in which that read of a counter at the chosen
address with the chosen bits never occurred; nothing proved the plan before it was routed.

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M4: 1 in .../kvsu_eco2/routing/violations.txt: _09656_ and net1842 at 185.826 213.732 um
           fail rules/Cut_Short/V1: 6 in .../kvsu_eco2/routing/violations.txt: _09512_ at 211.059 204.273 um, _09551_ at 211.005 204.237 um, _09591_ at 210.573 194.787 um and 3 more
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF FAIL kvsu_eco2 (not signed off): 26 passed; failed: gatesim, equiv, rtl, routing; not applicable: antenna, rebuilt, faults, record

The routing faults are the ECO stage's own, read from the layout after the run: each of the six V1
cuts is drawn twice at one place, once as the net's kept landing on its anchor pin and once as the
end of the branch that the router drew to that pin, where the router's session had left the landing
out; and the M4 corner lies between net1842 and a stub of ``_09656_`` that the pruning left after
the pin it had led to left the net (the stub's far end met a junction of two elements, which the
pruning took for a through path).

Flat timing and the own checks on the ECO'd top (``eco-checks``) ran: setup / hold +55.6 / +6.6 ps
(func) and +919.8 / +6.6 ps (shift), own checks 8 of 8, the spare check counting 13 spares used at
the top.

Not checked in this run: the studies (``make coupling-timing``, ``coupling``,
``cell-census``, ``partition-inputs``) read this run's layouts and sign-off outputs during its ECO
stage.
