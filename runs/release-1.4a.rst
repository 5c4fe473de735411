release-1.4a: release 1.4, both levels with spare cells, and ECO 2 on the routed top
===================================================================================

``make signoff RECORD=1`` and then ``make handoff`` ran on a fresh clone of commit 123cd8a, with the
lock's folder beside it and an empty build folder (``make signoff`` 23:27 to 01:27 UTC on
2026-12-26/27, 120 minutes; ``make handoff`` after it). The run built both levels from synthesis to
GDS with the spare cells (specification, Spare cells), signed off ``kvsu_bank`` and ``kvsu``, ran
flat timing and the project's own checks on that top, renewed the recorded sign-off figures
(``runs/signoff.csv``, ``runs/latency.rst``), then ran ECO 2 on the routed top (specification,
ECO 2): its plan and proof, patch, route and splice, its bench runs, its sign-off (``kvsu_eco2``) and
flat timing and the own checks on the ECO'd top. The hand-off views were written from the ECO'd top.
Both levels' DEFs have the checksums of runs spare-2, spare-3 and release-1.4 (``b2d38fd8...`` and
``b83f00f2...``), which ``eco/start.sha256`` holds for the top.

Commit 123cd8a differs from release-1.4's e2de7df in the ECO's proof and counterexamples, the
splice's single cut at a branch landing and the pruning of dead-end wires (run record eco2-3), the
goal on nets routed again (117), the hand-off's top (``HANDOFF_TOP``), the spares joined to the
supplies as they are made (layouts unchanged, run spare-3), the floorplan check's count of spare
flip-flops, and documents.

Levels
------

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

Every figure of the two levels equals run release-1.4's, as the layouts do: partition +56.0 / +13.3
ps, top +88.1 / +6.6 ps, power at the workload 296.48 mW (partition 66.741 mW), repair cells 5,466
(``make cell-census``), coupling bound +0.6 ps setup with the coupling doubled and +2.6 ps hold
with it left out (``make coupling-timing``), partition inputs at least 1.5 ps above their assumed
delay (the reset, ``make partition-inputs``); these studies ran during the run's ECO stage on its
layouts. The figures that the two runs share are tabled in run record release-1.4.

Power at the workload is 0.42 mW above release 1.3's 296.05 mW, where the aim allows the spares'
leakage of 0.012 mW: the aim is missed and listed in ``signoff/pending`` (run record release-1.4
gives the parts). No rebuild aimed at it in release 1.4.

ECO 2
-----

.. code-block:: text

   release routed top: .../build/flow/kvsu/base/results/6_final.def, sha256 b83f00f2...
   PASS eco plan: 12 changed and 0 added registers get the patched function
   FAIL eco proof: the patched layout's netlist is not proved equal to the patched synthesis
   eco differences: 4 registers differ: u_axi.s_axi_rdata[1] u_axi.s_axi_rdata[2] u_axi.s_axi_rdata[3] u_axi.s_axi_rdata[10]
   eco: plan 1 is not equal to the patched synthesis; the next plan meets 4 counterexamples
   PASS eco proof: the patched layout's netlist (88 plan lines, 4 counterexamples met) equals the patched synthesis
   FAIL eco route: 5 markers left by the router (7 in its last iteration's report)
   eco: round 1 found no access to _19192_/A1 _19256_/Y _19268_/A1 spare_10_11_NAND2x1_1/A spare_10_11_NAND2x1_1/Y spare_11_10_NAND2x1_1/Y , which the next plan avoids
   PASS eco proof: the patched layout's netlist (88 plan lines, 4 counterexamples met) equals the patched synthesis
   route: 23730 nets held as they are, 2608 in the region that the router may move, 41 nets touched, 13 of them with branches
   route: 0 markers left after mending
   PASS eco route: 117 nets changed (76 of them moved neighbours) on M1 M2 M3 M4 VIA12 VIA23 VIA34, 26267 nets as at the start
   PASS eco bench: irq_status on the rtl design
   PASS eco bench: irq_status on the synth design
   PASS eco bench: irq_status on the routed design
   SIGNOFF PASS kvsu_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The run repeated run eco2-3 step for step: three plans, the first refused by the proof, the second
proved but with five markers left by its route, the third proved and routed.

Patch: ``eco/eco2.patch`` (RTL, model, interface manual, bench; the bench run ``irq_status``).

Spares and nets used (``build/eco2/reports/patch.rpt``), each at the pin of the read select that
the change takes:

.. code-block:: text

   u_axi.s_axi_rdata[0]:  _19113_/A1 (was _09473_) takes NAND2x1 spare_11_10_NAND2x1_0 1.6 um from the pin: A net9421, B inverted _09453_ by spare_11_10_INVx1_2
   u_axi.s_axi_rdata[1]:  _19130_/A2 (was _09453_) takes OR2x2 spare_10_11_OR2x2_0 4.8 um from the pin: A _09453_, B _09512_
   u_axi.s_axi_rdata[2]:  _19150_/B2 (was _09541_) takes OR2x2 spare_10_10_OR2x2_0 3.1 um from the pin: A _09532_, B _09541_
   u_axi.s_axi_rdata[3]:  _19172_/A1 (was _09473_) takes NAND2x1 spare_10_10_NAND2x1_0 3.3 um from the pin: A _09551_, B inverted _09453_
   u_axi.s_axi_rdata[4]:  _19189_/B2 (was _09580_) takes OR2x2 spare_10_16_OR2x2_0 5.2 um from the pin: A _09580_, B net9422
   u_axi.s_axi_rdata[5]:  _19212_/A1 (was _09473_) takes NAND2x1 spare_10_11_NAND2x1_0 4.5 um from the pin: A _09591_, B inverted _09453_
   u_axi.s_axi_rdata[6]:  _19231_/A1 (was _09473_) takes NAND2x1 spare_10_10_NAND2x1_1 3.6 um from the pin: A _09610_, B inverted _09453_
   u_axi.s_axi_rdata[7]:  _19250_/A2 (was net9513) takes NAND2x1 spare_11_10_NAND2x1_2 5.4 um from the pin: A net9423, B inverted _09453_
   u_axi.s_axi_rdata[8]:  _19265_/A2 (was _09656_) takes OR2x2 spare_9_11_OR2x2_0 3.0 um from the pin: A _09656_, B net9424
   u_axi.s_axi_rdata[9]:  _19287_/A1 (was _09473_) takes NAND2x1 spare_11_12_NAND2x1_1 6.9 um from the pin: A _09667_, B inverted _09453_
   u_axi.s_axi_rdata[10]: _19306_/A1 (was _09473_) takes NAND2x1 spare_11_12_NAND2x1_0 14.7 um from the pin: A _09685_, B inverted _09453_
   u_axi.s_axi_rdata[11]: _19325_/A1 (was _09473_) takes NAND2x1 spare_11_16_NAND2x1_0 12.7 um from the pin: A net9426, B inverted _09453_
   spares used: 13 (INVx1 1, NAND2x1 8, OR2x2 4); cells added, removed, moved or resized: 0

``_09453_`` is the read select's decode net (the OR2 ``_19061_`` of ``_09452_`` and ``_09111_``),
which one INVx1 spare inverts for eight of the NAND2 spares.

Masks changed: M1 (the V1 landings), V1, M2, V2, M3, V3 and M4 (``build/eco2/reports/masks.rpt``:
1,212 wire elements taken off and 2,768 added, on those layers alone; 8 branch landings drawn once).
Sign-off's frozen check passed 17 of 17: ports, placement, base layers, clock tree, pins, pin order,
outline, and V4 to M9 as at the start.

.. list-table::
   :header-rows: 1

   * - frozen figure (``kvsu_eco2`` sign-off)
     - goal
     - measured
   * - cells added / removed / moved / resized
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets routed again
     - at most 117 (41 with changed pins and the 76 neighbours that the route moves)
     - 117

Timing and power, before (``kvsu``) and after (``kvsu_eco2``), both from this run's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top setup / hold, func (SS / FF)
     - +88.1 / +6.6 ps
     - +88.1 / +6.6 ps
   * - least setup / hold slack at ``s_axi_rdata[11:0]``'s registers (SS / FF)
     - +215.4 / +53.8 ps
     - +212.9 / +54.0 ps
   * - flat timing, func setup / hold; shift setup / hold
     - +55.6 / +6.6; +919.7 / +6.6 ps
     - +55.6 / +6.6; +919.8 / +6.6 ps
   * - power at the workload
     - 296.478 mW
     - 296.479 mW
   * - wire length (sign-off)
     - 676,602 um
     - 676,938 um

Own checks on the ECO'd top (``eco-checks``): 8 of 8, the spare check reading ``3723 spares, 13
used, every logic kind within 22 um (largest 19.9 um, BUFx4)``; the used spares no longer count
toward the reach.

.. figure:: ../doc/images/kvsu_eco2.png

   The ECO region of the ECO'd top (``make eco-picture``, drawn from this run's layout after the
   run): the 13 spares taken, in red, over M2 to M4.

Checks and cases
----------------

After the run, the ECO's failing cases ran on this run's build folder, and each failed as it should:

.. code-block:: text

   PASS case-eco-start: the check failed as it should
     FAIL eco start: .../cases/eco/start.def is not the release's routed top (eco/start.sha256), so the ECO stops
   PASS case-eco-differences: the check failed as it should
   PASS case-eco-splice: the check failed as it should
     FAIL eco route: branch_1 of net _09453_ puts a VIA12 at (184779, 216963), within the cut spacing of the net's landing at (184761, 216963)
   PASS case-eco-proof: the check failed as it should
     FAIL eco proof: the case's netlist is not proved equal to the patched synthesis
   PASS case-bench-irq-status: the check failed as it should
     FAIL bench: irq_status on the unmasked IRQ_STATUS
   PASS case-eco-spares: the check failed as it should
     FAIL eco plan: u_axi.s_axi_rdata[0]$_DFFE_PP_ needs a spare NAND2x1 at _19113_/A1, and no free one lies within 22 um that leaves the reach of its kind whole; no cell is added

The other cases of ``make check-cases`` were not run on this build.

``runs/latency.rst`` was written again after the run with the run's name (``make check-latency
RECORD=1 RUN_NAME=release-1.4a`` on the same netlists, with the renewed ``runs/signoff.csv`` set
aside so that the commit reads clean); its table equals the one that the run wrote.

What failed or went unchecked
-----------------------------

- Power at the workload misses its aim by 0.42 mW (listed).
- Coupling between the levels is not measured; power and drop rest on estimated macro powers.
- Sign-off's ``record`` check is not applicable in this run, as in release 1.3: the run renews the
  recorded figures.
