# yaroslavl-kvsu

A KV-cache streaming unit for a deterministic language-model inference chip, in ASAP7, in two speed
grades from the same RTL: 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C) and 1.25 GHz (800 ps), in the
same outline and with the same pins. The unit stores the key and value cache of one pair of attention
slices in four identical hardened bank partitions (`kvsu_bank`, 32 SRAM macros of 256x128) and
streams it east at a fixed latency, four 256-bit beats per cycle, while append beats arrive from
the west at one beat per cycle. The top level (`kvsu`) holds the append broadcast, the spine
stations, a 4x4 crossbar, a cycle-stamped sequencer with two 256x64 descriptor macros, and an
AXI4-Lite slave at half the core clock. The compiler fixes every access cycle, so nothing in the
unit arbitrates, and every collision that a schedule can still cause has a defined outcome and an
error counter.

![routed top level](doc/images/kvsu_overview.png)

*The routed 1.125 GHz top level of releases 1.7 and 1.8 (run release-1.7, commit 2788ec5; release
1.8's is the same layout bit for bit), drawn by `make kvsu-overview-picture`: the four partitions
with their SRAM macros, the spine with the two descriptor macros, and the east column, over the
top's signal wires (M2 to M7). The 1.25 GHz top of release 1.8 (run release-1.8) is in
`doc/images/kvsu_1250_overview.png`, drawn by `make GRADE=1250 kvsu-overview-picture` and saved
under the grade's name.*

**Release 1.8 is commit b48146c, built in run release-1.8. Its 1.125 GHz grade is signed off; its
1.25 GHz grade is not.** `make signoff RECORD=1` at commit 90ad52b signed off the 1.125 GHz grade
again on release 1.7's layouts, bit for bit, with release 1.7's figures, and the 1.25 GHz partition.
The 1.25 GHz top stopped in its routing there; after the fix of commit b48146c its top was built
again and signed off with `make GRADE=1250 signoff-grade` in the same build folder
(`runs/release-1.8.rst`). Its trim after routing may now take out a root delay buffer
(`flow/kvsu_1250/clock_steps.tcl`), and took out one of the partitions' two, which brought their
registers from 21.3 / 19.6 ps after `clk`'s (slow / fast) to 11.3 / 13.6 ps in the flow's extraction
(8.2 / 11.9 ps flat); its repair after
routing now holds the partition inputs to their budgets, as at 1.125 GHz, and the east streams' and
scan outputs' hold as flat timing times it (`flow/hold_budget.tcl`). Flat hold is +11.1 ps (release
1.7: -3.0, release 1.5: +9.8) and the partition inputs +8.0 ps at worst (release 1.7: -4.1, release
1.5: +3.1). The grade is not signed off: sign-off's electrical check fails on the top, as the
repair that delayed the outputs left 23 east stream port buffers over the 320 ps edge limit in
shift (372.6 ps), and the clock means lie 17.4 ps apart at the fast corner (release 1.7: 14.1).
All eight own checks pass at both grades, the abstract study at 1.25 GHz among them.
`output_budget` now gives that repair the shift load and edge limit (commit e586a0c); the top built
with it passes sign-off's timing group, its electrical check among them, but flat hold falls back to
+3.3 ps, as the repair then times the outputs at 10 fF (run steps-3); it has not been signed off. `make ci` passed all 17 steps in 2,069 s at commit 0a2aca0.

**Release 1.7 is commit 2788ec5, built in run release-1.7**, with the 1.125 GHz top's repair after
routing holding the partition inputs to their budgets and hold with the coupling left out (runs
hold-budget-1 to 3). Its 1.125 GHz grade was signed off and its 1.25 GHz grade, release 1.6's
layout, was not (`runs/release-1.7.rst`).

**Release 1.6 is commit 691f8ad, built in run release-1.6**, with the two RTL mends (run mend-1):
`s_axi_bvalid` and `s_axi_rvalid` low from the first `axi_clk` edge of an AXI reset, and the
descriptor queue's order rule bound only while the last accepted stream is queued. Its 1.125 GHz
grade was signed off and its 1.25 GHz grade was not, for the misses above (`runs/release-1.6.rst`).

**Release 1.5 is commit 24f4883, built in run release-1.5b. Its 1.25 GHz grade was signed off; its
1.125 GHz grade was not**, as two own checks failed there (the skew at the partition pins, 52.7 ps
against 44.4 ps, and the abstract study, both from the partitions' clock 41 ps before the top's),
although all four configurations passed the sign-off command and flat timing passed at both grades
(`runs/release-1.5b.rst`).

**Release 1.4 is commit 123cd8a, signed off in run release-1.4a**, with ECO 2 (the masked
IRQ_STATUS) made on its routed top as a metal-only change (`runs/release-1.4a.rst`, `runs/eco2-3.rst`).
Since release 1.5 ECO 2 is part of the RTL, and release 1.4's commit rebuilds it. Earlier releases:
**1.3 is commit e4ff983** (run release-1.3c), **1.2 is commit 31abc67** (run release-1.2, ECO 1 on
release 1.1's top), **1.1 is commit 339d57a** and **1.0 is commit e866bb3**. Each release is
rebuilt from a clean checkout of its commit with `make signoff` then `make handoff` (release 1.2's
`make signoff` also runs ECO 1 on release 1.1's top and signs off `kvsu_eco1`). The figures of each
release are in its run record. The ECO of release 1.6's mends on release 1.5's 1.25 GHz top runs at
commit 2788ec5 and later with `make GRADE=1250 kvsu-top TOP_ECO_PATCH=eco/mends.patch`, and stops
in its repair after routing (run mends-eco-1).

Open, as the integration notes list under Not yet closed and `signoff/pending` lists with figures:
the 1.25 GHz top's electrical check (the port buffers' edge in shift); the aims on the clock means at
both grades; the surviving mutants 28 (partition, second draw) and 92 (top); and the estimates
behind power and drop.

## Targets

### Release 1.8, 1.125 GHz grade (runs release-1.8 and release-1.7, one layout), signed off

| target | specification or aim | measured |
|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 and 29 passed |
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +86.0 ps / +12.0 ps |
| core clock, top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +90.6 ps / +7.6 ps |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +84.2 / +7.6 ps, shift +923.9 / +7.6 ps |
| own checks | 8 of 8 | 8 of 8 |
| east stream throughput | 4 beats per cycle | 4.0 (bench workload) |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists (runs/latency.rst) |
| append visibility | at most 7 cycles | 5 (bench and final netlists) |
| AXI response valids in AXI reset | low from the first `axi_clk` edge (AXI) | property `a_response_reset` in every bench run, run `reset_response` (fails on release 1.5's RTL) |
| ARMs after an idle gap of 2^31 cycles | accepted | queue bench `make ci-queue-age` (fails on release 1.5's RTL) |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.286% (VDD) / 1.756% (VSS) / 1.998% (VSS), estimates |
| power at the workload, top with partitions | no limit | 297.07 mW (release 1.6: 297.07), estimates |
| SLVT share | at most 32% of cells | 4.1% of the unit (3.5% partition, 5.4% top) |
| partition utilization, placed (routed) | 52% within 2 points once placed | 52.1% (53.1%) |
| outline / plain channels | west-east 1.2 to 1.4 times the height / at most 12 um | 449.28 x 362.88 um (1.238) / 10.368 um |
| cells, partition / top's own, synthesized (routed, spares included) | about 24,000 / 16,000 | 12,751 / 16,148 (18,208 / 30,553) |
| skew at the partition's port registers, flat, every corner | within 44.4 ps of the mean | 23.1 ps at the slow corner, 16.3 ps at the fast one |
| partition abstract in its four placements | pins on tracks, straps joined, timing within the top's margins | valid in all four (`make abstract-study`) |
| coverage, lines and branches / mutants, all and control | 90% / 26 of 30 and 14 of 20 | passed at both levels (sign-off); top 100% / 95% of the draw, survivor 92 changes no output by the project's own proof |
| partition's minimum input delays, read again on the grade's top | every group at or above its delay | met: 7.4 ps or more over every group's delay, the scan inputs 15.7 ps (release 1.6: -6.3 ps; `make partition-inputs`) |
| aim: register means of the top's `clk` and `axi_clk`, slow / fast corner | within 8 ps at both | 2.4 / 10.0 ps apart (missed at the fast corner) |
| aim: `clk` tree, mean at the slow corner | not above release 1.2's 436.0 ps | 391.7 ps (met) |
| aim: coupling bound of the buses, setup doubled / hold left out | slack >= 0 | +24.6 / +1.5 ps (met; release 1.6: +24.6 / -7.9 ps) |
| aim: crossing hold | at least 6 ps | 52.2 ps `axi_clk` to `clk`, 23.1 ps `clk` to `axi_clk` (met) |
| coupling between the levels | measured, and a miss if beyond the sign-off slack | not measured on this layout; on release 1.6's, which differs from it after global routing (ten more hold buffers and both routing passes), worst slack +0.5 ps setup, 0.0 ps hold against each level alone, no miss (run coupling-levels-5) |
| aim: spare cells at both levels, counts per kind; reach | at least the plan; 18 / 22 um | 2,304 / 3,692, every kind at its plan; 16.4 / 20.0 um (met; `make check-spares`) |
| aim: the top's repair cells | at most 6,135 | 5,569 (met); hold buffers 3,713, clock tree cells 944 (`make cell-census`) |
| the ECO flow on the released top | `make eco` and its cases ready | plan 2 proved with 4 spares, 20 nets, 0 markers; all eight cases fail as they should, the splice case on a test change of its own (run eco-test-5) |

The 1.125 GHz figures are run release-1.7's; run release-1.8 gave the same sign-off verdicts, flat
timing and own checks on the same layouts, and the studies were not run again on them.

### Release 1.8, 1.25 GHz grade (run release-1.8, commit b48146c), not signed off

| target | specification or aim | measured |
|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | partition SIGNOFF PASS, 28 passed; top SIGNOFF FAIL, 28 passed, electrical fails: 23 east stream port buffers over the 320 ps edge limit in shift at the slow corner (372.6 ps) |
| core clock, top, slow corner setup / fast corner hold | 800 ps, slack >= 0 | +36.7 ps / +8.6 ps |
| static IR drop of the top / power at the workload | 2.0% / at most 1.15 times the 1.125 GHz grade's (aim) | 1.652% / 330.97 mW, 1.114 times 297.07 mW, estimates (met) |
| flat timing across both levels at 800 ps, setup at SS / hold at FF | slack >= 0 in both modes | func +30.7 / +11.1 ps, shift +909.5 / +11.1 ps (release 1.7: func -3.0 ps hold) |
| own checks, the abstract study among them | 8 of 8 | 8 of 8 (release 1.7: 7 of 8, the abstract study failing) |
| partition's minimum input delays, read again on the grade's top | every group at or above its delay | met: 8.0 ps or more over every group's delay (release 1.7: 4.1 ps short; `make partition-inputs`) |
| aim: register means of the top's `clk` and `axi_clk`, slow / fast corner | within 8 ps at both | 4.6 / 17.4 ps apart (missed at the fast corner; release 1.7: 1.3 / 14.1) |
| partitions' registers after the top's `clk` registers, flat, slow / fast | within 16 / 8 ps (the balance's aims) | 8.2 / 11.9 ps (missed at the fast corner; release 1.7: 20.7 / 19.4) |

The grade's other figures (skew, spares, coupling, cells) were not read on this layout beyond what
`runs/release-1.8.rst` gives; release 1.7's table of the
grade holds for its earlier layout (`runs/release-1.7.rst`).

`runs/signoff.csv` holds the figures that run release-1.8 recorded with `RECORD=1` for both levels
of both grades, beside the rows of the ECO'd tops of releases 1.2 and 1.4 (`kvsu_eco1`, `kvsu_eco2`),
which those releases' commits rebuild. The runs are recorded in `runs/`.

## Documents

The documents are in `doc/` (reStructuredText):

| document | contents |
|---|---|
| specification | the plan: units, pipeline, memories, clocking and resets, scan, floorplan, power grid, derived sizes |
| interface | every port and register, command and descriptor formats, the outcome of every collision |
| budgets | the partition's port budgets and the sizes derived from synthesis |
| design review | review findings, their fixes and the tests that cover them |
| integration | outline, pins, clocks, resets, power feed and hand-off views for the chip team |

Run records are in `runs/` (`runs.csv`, one `.rst` a decisive run, and `signoff.csv`).

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Verilator, KLayout and Python 3. Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which gives their versions and which of
them runs each step; all that names them lives in `tools/`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks: sign-off of the sources and bench at both levels, the lock and design descriptions of the 1.25 GHz configurations, the partition's flow through global placement with its constraint check in both modes, its floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off runs of both levels at both grades, the floorplan check cases, the bump-site table against its generator, the partition's reset bench, the descriptor queue bench over idle gaps of up to 2^32 cycles, the proof of top mutant 92, the proof that two error counter clears are three `axi_clk` cycles apart, and the budgets manual's minimum input delays against the partition's constraints with its bad input |
| `make kvsu_bank-place`, `make kvsu-place` | a level through detailed placement; `GRADE=1250` builds the 1.25 GHz grade (build folders `kvsu_bank_1250` and `kvsu_1250`), `GRADE=1125` (the default) the 1.125 GHz grade |
| `make signoff` | both grades side by side, each with both levels from a clean checkout to GDS and the sign-off command on each (one sign-off run at a time), flat timing and the project's own checks; `make GRADE=1250 signoff-grade` does one grade; `RECORD=1` renews `runs/signoff.csv` and each grade's `runs/latency*.rst`, which a run otherwise leaves alone |
| `make eco` | the ECO flow on the routed 1.125 GHz top that `eco/start.sha256` names (release 1.7's, its DEF without comment lines): a patch applied to a copy of the sources, its synthesis, and the metal-only stages in `flow/eco` (`ECO_KIND=metal`): the plan on spares, its proof against the patched synthesis (`make eco-proof`, whose failures give the next plan its counterexamples), the patch, the route of the new connections and the splice; `ECO_KIND=logic` runs ECO 1's flow, which places new cells. The default is a test change kept for the flow and its cases (`tests/cases/eco_status_unmasked.patch`, `ECO_NAME=status_unmasked`, run eco-test-5; the splice case runs `tests/cases/eco_status_core_ready.patch` as `eco_branch`); `TOP_ECO_PATCH=FILE` on `make kvsu-top` lays the top out from the RTL with FILE taken back and makes FILE by the logic flow (run mends-eco-1, which did not converge); a real change gives its own `ECO_PATCH` and `ECO_NAME`, and `make eco-signoff` needs its configuration `kvsu_NAME`; `make eco-checks` runs flat timing and the own checks on the ECO'd top. Release 1.4's commit rebuilds ECO 2 |
| `make eco-netlist-bench ECO_BENCH_RUNS=...`, `make eco-picture` | the bench runs that an ECO adds on its patched RTL and netlists; the picture of the ECO region |
| `make handoff` | the hand-off views of both grades, into build/handoff/grade_1125 and grade_1250 with the files named by grade: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per corner and SDC per mode (with the grade's period) of both levels, the partition's mean register latency at each corner, the budgets manual and the latency report, with their checksums |
| `make abstract-study` | the partition abstract in its four placements against the top's tracks, straps, drop and flat timing |
| `make bump-sites` | the bump-site table of the top's IR check, generated from the grid of the integration notes |
| `make cell-census`, `clock-figures`, `margin-study`, `station-paths`, `coupling`, `coupling-timing`, `partition-inputs`, `grade-reading`, `grid-drop`, `coupling-levels` | the studies behind the run records: cells by kind and hold buffers by the pin they serve, clock latency per clock, the differences behind the repair margins, the hold paths into the top's station registers at a stage, the buses' coupling and repair cells by bus, the top timed with its coupling doubled and left out, the partition's inputs flat against alone, a run's timing by unit at a grade's period, the top's supply drop for a grid from its floorplan, and the coupling between the levels |
| `make checks` | the project's own checks (scan shift, four-state reset, latency report, layout targets, IR across levels, skew, spare cells, abstract study) |
| `make spare-reach`, `spare-slack`, `spare-leakage` | the delay that a spare at distance R adds, the slack of the units that an ECO would touch, and the spares' leakage |

The test command is `make ci`, which `.ci/run` calls.

## Own checks

Beside the sign-off command, `make checks` runs the project's own checks: a scan shift through all
40 chains of the final netlists (no macro enabled while shifting), a four-state reset simulation of
the RTL and the netlists, the read latency report, the layout targets (utilization of the placed
partition, SLVT share, channels, placement grid), the IR drop added across the levels, the skew at
the partition pins (within 5% of the grade's period), the spare cells (tie-offs, scan chains, reach and counts against the grade's plan) and
the abstract study. The budgets manual's minimum input delays are compared with
the partition's constraints in CI and by `make handoff`, which ships the manual. `make flat-timing` times both levels flat with
extracted parasitics. Each has a bad input under `tests/cases/` that it must reject
(`make check-cases`), as has CI's constraint check (`make case-constraints-shift`).
