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

*The routed 1.125 GHz top level of release 1.5 (run release-1.5b, commit 24f4883), drawn by
`make kvsu-overview-picture`: the four partitions with their SRAM macros, the spine with the two
descriptor macros, and the east column, over the top's signal wires (M2 to M7). The 1.25 GHz top of
the same run is in `doc/images/kvsu_1250_overview.png`, drawn by `make GRADE=1250
kvsu-overview-picture` and saved under the grade's name.*

**Release 1.5 is commit 24f4883, built and signed off in run release-1.5b.** One `make signoff
RECORD=1` from a clean checkout of that commit built both grades and gave SIGNOFF PASS for all four
configurations: `kvsu_bank` and `kvsu` at 1.125 GHz, `kvsu_bank_1250` and `kvsu_1250` at 1.25 GHz
(`runs/release-1.5b.rst`). Flat timing across both levels passed in both modes at both grades. The
1.25 GHz grade is new: the same RTL and bench, outline, pins and pin order at both levels, the
partition in the same four placements and the same spare plan with its reach derived again, with
the grade's own settings where its period needs them (specification, Speed grades). ECO 2 is now
part of the RTL, so the 1.125 GHz grade was rebuilt from it; release 1.4's commit rebuilds ECO 2.
`make eco` stays ready on the release's routed 1.125 GHz top with a test change (run eco-test-3).

`make handoff` then wrote both grades' views in the same build folder, from commit 3d39961, which
changes only `handoff.mk` (the first hand-off put the 1.25 GHz grade's SPEF and constraints under
empty names). `make ci` passed in 1,155 s at commit 7feca8f, on a machine that was also running
the release's sign-off.

The release leaves these open, each with its figure in the tables below and in `signoff/pending`.
At 1.125 GHz two of the eight own checks fail (the skew at the partition pins, 52.7 ps against
44.4 ps at the slow corner at 7 of 4,976 registers, and the abstract study, whose port registers lie
52.1 ps from the top's), and the aims on the clock means and the coupling bound are missed. At
1.25 GHz the coupling bound misses by 25.8 ps at an east stream output even after the second
routing pass, and `axi_clk`'s registers lie 9.6 ps from `clk`'s at the fast corner (aim 8 ps). The
clock offsets come from `axi_clk`'s tree, whose root delay chain stands at the crowded foot of the
north channel and whose routed delay moved by 25 ps from one routing to the next (runs release-1.5
to release-1.5b). Power and supply drop rest on estimated macro powers and on SRAM views that are
typical only.

**Release 1.4 is commit 123cd8a, signed off in run release-1.4a.** One `make signoff RECORD=1` and
one `make handoff` from a clean checkout of that commit gave SIGNOFF PASS for the partition
`kvsu_bank`, the top `kvsu` and the top after ECO 2 (`kvsu_eco2`); flat timing across both levels
passed in both modes on both tops, all eight of the project's own checks passed on both, the spare
check among them, the latency report is unchanged at 5, 6 and 5, and the hand-off views were written
from the ECO'd top (`runs/release-1.4a.rst`). It is a new base revision of both levels with spare
cells for changes after tape-out: 2,304 in each partition and 3,723 at the top, in clusters on grids
of 15.552 and 19.008 um, every kind within 18 and 22 um of every logic cell, all inputs on tie cells
(specification, Spare cells). ECO 2, IRQ_STATUS reading the masked status, is made on the release's
routed top as a metal-only change: 13 spares and existing nets, wires changed on M1 to M4 and their
vias only, no cell added, removed, moved or resized, and the patched layout proved equal to the
patched RTL's synthesis before it was routed (`runs/eco2-3.rst`). The hand-off carries the budgets
manual of the same commit, which `make handoff` compares with both modes' constraints. Power and
supply drop rest on estimated macro powers and on SRAM views that are typical only, so those figures
are estimates. Since release 1.5 ECO 2 is part of the RTL, so it has left `make signoff`; release 1.4's
commit rebuilds it. Release 1.4 missed one aim: power at the workload, 296.48 mW, 0.42 mW above
release 1.3's where the spares' leakage allowed 0.012 mW.

Earlier releases: **1.3 is commit e4ff983** (run release-1.3c, `runs/release-1.3c.rst`), **1.2 is
commit 31abc67** (run release-1.2, ECO 1 on release 1.1's top), **1.1 is commit 339d57a** and
**1.0 is commit e866bb3**. Each release is rebuilt from a clean checkout of its commit with
`make signoff` then `make handoff` (release 1.2's `make signoff` also runs ECO 1 on release 1.1's
top and signs off `kvsu_eco1`), with `../shared` beside the checkout for the lock. An earlier
build of 1.4, run release-1.4 of commit e2de7df, signed off both levels with the same layouts but
not ECO 2, whose plan, chosen by simulation alone, was wrong at four registers and whose layout
held six doubled V1 cuts and an M4 stub (`runs/release-1.4.rst`).

Open, as the integration notes list under Not yet closed: the release run of 1.5 and the items
that the tables below mark as missed or not yet run (listed in `signoff/pending`); the surviving mutants 28 (partition, second
draw) and 92 (top); and the estimates behind power and drop.

## Targets

### Release 1.5, 1.125 GHz grade (run release-1.5b, commit 24f4883)

| target | specification or aim | measured |
|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 and 29 passed |
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +86.0 ps / +12.0 ps |
| core clock, top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +70.4 ps / +6.6 ps |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +44.3 / +4.7 ps, shift +916.1 / +4.7 ps |
| error counter clear | no event lost or counted twice | exact in the bench's `clear` run, a sign-off run of the top |
| east stream throughput | 4 beats per cycle | 4.0 (bench workload) |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists (runs/latency.rst) |
| append visibility | at most 7 cycles | 5 (bench and final netlists) |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.286% (VDD) / 1.756% (VSS) / 1.998% (VSS), estimates |
| power at the workload, top with partitions | no limit | 296.46 mW, estimates |
| SLVT share | at most 32% of cells | 3.9% of the unit (3.5% partition, 4.9% top) |
| partition utilization, placed (routed) | 52% within 2 points once placed | 52.1% (53.1%) |
| outline / plain channels | west-east 1.2 to 1.4 times the height / at most 12 um | 449.28 x 362.88 um (1.238) / 10.368 um |
| cells, partition / top's own, synthesized (routed, spares included) | about 24,000 / 16,000 | 12,751 / 15,978 (18,208 / 28,950) |
| skew at the partition's port registers, flat, every corner | within 44.4 ps of the mean | missed: 52.7 ps at the slow corner (7 of 4,976 registers over); 24.0 ps at the fast one |
| partition abstract in its four placements | pins on tracks, straps joined, timing within the top's margins | missed: `u_bank0` and `u_bank1`'s port registers 52.1 and 48.2 ps from the top's at the slow corner (bound 44.4 ps); `u_bank1`'s append setup read 18.9 ps better than flat (margin 15 ps) |
| coverage, lines and branches / mutants, all and control | 90% / 26 of 30 and 14 of 20 | passed at both levels (sign-off); top 100% / 95% of the draw, survivor 92 changes no output by the project's own proof |
| aim: register means of `clk` and `axi_clk`, sign-off, slow / fast corner | within 8 ps at both | 0.2 / 24.6 ps apart (missed at the fast corner) |
| aim: `clk` tree, sign-off mean at the slow corner | not above release 1.2's 436.0 ps | 435.7 ps (met) |
| aim: coupling bound of the buses, setup doubled / hold left out | slack >= 0 | -47.1 / -5.1 ps (missed; release 1.4: +0.6 / +2.6 ps) |
| aim: spare cells at both levels, counts per kind; reach | at least the plan; 18 / 22 um | 2,304 / 3,709, every kind at its plan; 16.4 / 21.7 um (met; `make check-spares`) |
| aim: the top's repair cells | at most 6,135 | 5,902 (met) |
| the ECO flow on the released top | `make eco` and its cases ready | plan 5 proved with 4 spares, 20 nets, 0 markers; all eight cases fail as they should (run eco-test-3) |

### Release 1.5, 1.25 GHz grade (run release-1.5b, commit 24f4883)

| target | specification or aim | measured |
|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 28 and 29 passed |
| core clock, partition, slow corner setup / fast corner hold | 800 ps, slack >= 0 | +34.6 ps / +8.2 ps |
| core clock, top, slow corner setup / fast corner hold | 800 ps, slack >= 0 | +51.7 ps / +11.0 ps |
| flat timing across both levels at 800 ps, setup at SS / hold at FF | slack >= 0 in both modes | func +35.4 / +9.8 ps, shift +897.3 / +11.0 ps (met) |
| scan shift through all 40 chains / four-state reset / latency report | pass / pass / 5, 6 and 5 | passed / passed / 5, 6 and 5 on all 16 sub-banks (runs/latency_1250.rst) |
| layout targets: placed partition utilization, SLVT share, channels, grid | 52% within 2 points; at most 32% | 52.6%; 5.6% of the unit (5.4% partition, 6.0% top); 10.368 um; passed |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.397% / 1.652% (VSS) / 2.048% (VSS), estimates (met) |
| skew at the partition's port registers, flat, every corner | within 40.0 ps of the mean | 24.7 ps at the fast corner, 14.7 ps at the slow one (met) |
| spare cells, partition / top; reach | at least the plan; R = 13 / 15 um | 3,635 / 7,720; 12.9 / 14.0 um (met) |
| partition abstract in its four placements | valid | valid, no router marker over the partitions (met) |
| own checks | 8 of 8 | 8 of 8 (met) |
| partition's minimum input delays, read again on the grade's top | every group at or above its delay | least left 3.1 ps, at the reset (release 1.4 at 1.125 GHz: 1.5 ps) (`make partition-inputs`) |
| aim: power at the workload, top with partitions | at most 1.15 times the 1.125 GHz grade's | 330.19 mW, 1.114 times the 1.125 GHz grade's 296.46 mW (met) |
| aim: register means of `clk` and `axi_clk`, sign-off, slow / fast corner | within 8 ps at both | 1.1 / 9.6 ps apart (missed at the fast corner by 1.6 ps) |
| aim: crossing hold | at least 6 ps | 25.4 ps `axi_clk` to `clk`, 53.7 ps `clk` to `axi_clk` (met; `make grade-reading`) |
| aim: coupling bound of the buses, setup doubled / hold left out | slack >= 0 | -25.8 / +4.6 ps after the second pass's sizing, at the east stream output `st_key0_data[41]` (missed); before the pass -35.0 ps in the flow's extraction; attempts before routing: the router's coupling aim (coupling-estimate-1), spacing (grade-2 to grade-4), drivers raised (grade-6, grade-7) |
| aim: the top's repair cells, hold buffers and clock tree cells, beside the 1.125 GHz grade's | tabled | repair 5,752 / 5,902, hold 1,727 / 1,928, clock tree 941 / 909 (`make cell-census`) |
| coupling between the levels | measured, and a miss if beyond the sign-off slack | worst slack +2.1 ps setup, -0.2 ps hold against each level alone; at most 15.6 ps lost at one read station register, whose paths keep 242.7 ps; no miss (run coupling-levels-4, the release's layouts) |

### Release 1.4 (signed off)

| target | specification or aim | measured (run release-1.4a, commit 123cd8a) |
|---|---|---|
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +56.0 ps / +13.3 ps |
| core clock, top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +88.1 ps / +6.6 ps; after ECO 2 the same |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +55.6 / +6.6 ps, shift +919.7 / +6.6 ps; after ECO 2 func +55.6 / +6.6 ps, shift +919.8 / +6.6 ps |
| error counter clear | no event lost or counted twice | exact in the bench's `clear` run, a sign-off run of the top |
| east stream throughput | 4 beats per cycle | 4.0 (bench workload) |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists (runs/latency.rst) |
| append visibility | at most 7 cycles | 5 (bench and final netlists) |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.289% (VDD) / 1.755% (VSS) / 2.028% (VSS), estimates |
| power at the workload, top with partitions | no limit | 296.48 mW (release 1.3: 296.05); after ECO 2 296.48 mW (+0.001), estimates |
| SLVT share | at most 32% of cells | 4.3% of the unit (3.5% partition, 6.3% top) |
| partition utilization, placed (routed) | 52% within 2 points once placed | 52.1% (53.0%) |
| outline | west-east 1.2 to 1.4 times the height | 449.28 x 362.88 um (1.238) |
| plain channels | at most 12 um | 10.368 um |
| cells, partition / top's own, synthesized (routed, spares included) | about 24,000 / 16,000 | 12,751 / 16,009 (18,092 / 28,066) |
| skew at the partition's port registers, flat, every corner | within 44.4 ps of the mean | 23.2 ps at the slow corner |
| partition abstract in its four placements | pins on tracks, straps joined, timing within the top's margins | valid in all four (`make abstract-study`) |
| coverage, lines and branches | 90% | 100% / 100% at both levels |
| mutants, all / control (sign-off draw) | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 20; the top's survivor 92 changes no output by the project's own proof |
| register means of `clk` and `axi_clk`, sign-off, slow / fast corner | within 8 ps at both | 7.7 / 6.9 ps apart |
| `clk` tree, sign-off mean at the slow corner | not above release 1.2's 436.0 ps | 402.0 ps |
| coupling bound of the buses (the plan's): top timed with coupling doubled (setup) / left out (hold) | slack >= 0 | +0.6 ps / +2.6 ps (met; release 1.3: -3.9 ps at 1 endpoint / +6.3 ps) |
| aim: spare cells at both levels, counts per kind | at least the plan (specification, Spare cells) | 2,304 / 3,723, every kind at its plan (met; `make check-spares`) |
| aim: spare reach, partition / top | at most 18 / 22 um | 16.4 / 19.9 um (met) |
| aim: spares tied, off the scan chains, kept from repair | every input on a tie cell, none on a chain | met (`make check-spares`, scan shift through all 40 chains) |
| aim: the top's repair cells | at most 6,135 | 5,466 (met; release 1.3: 5,300) |
| aim: power at the workload | at most release 1.3's plus the spares' leakage (296.05 + 0.012 mW) | 296.48 mW (missed by 0.42 mW) |
| aim: ECO 2, IRQ_STATUS masked, metal-only on the released top | SIGNOFF PASS for `kvsu_eco2` | SIGNOFF PASS, 30 passed (met) |
| aim: ECO 2's masks | none above M4 and its vias | M1, V1, M2, V2, M3, V3 and M4 changed; V4 to M9 held (frozen check, 17 of 17) (met) |
| aim: ECO 2's frozen figures | no cell added, removed, moved or resized; nets routed again at most the plan's | 0 / 0 / 0 / 0; 117 nets (41 with changed pins, 76 neighbours moved), goal 117 (met) |
| aim: ECO 2's bench run | fails on release 1.3's RTL, passes on the patched RTL and both netlists | fails on release 1.3's RTL (`case-bench-irq-status`, CI), passes on the patched RTL, its synthesis and the ECO'd netlist (met) |
| aim: ECO 2's top, flat timing and own checks | slack >= 0 in both modes; every own check | flat timing as above; own checks 8 of 8, the spare check counting 13 spares used (met) |

`runs/signoff.csv` holds the figures that run release-1.5b recorded with `RECORD=1` for both levels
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
| `make ci` | the CI checks: sign-off of the sources and bench at both levels, the lock and design descriptions of the 1.25 GHz configurations, the partition's flow through global placement with its constraint, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off runs of both levels at both grades, the floorplan check cases, the bump-site table against its generator, the partition's reset bench, the proof of top mutant 92, the proof that two error counter clears are three `axi_clk` cycles apart, and the budgets manual's minimum input delays against the partition's constraints with its bad input |
| `make kvsu_bank-place`, `make kvsu-place` | a level through detailed placement; `GRADE=1250` builds the 1.25 GHz grade (build folders `kvsu_bank_1250` and `kvsu_1250`), `GRADE=1125` (the default) the 1.125 GHz grade |
| `make signoff` | both grades side by side, each with both levels from a clean checkout to GDS and the sign-off command on each (one sign-off run at a time), flat timing and the project's own checks; `make GRADE=1250 signoff-grade` does one grade; `RECORD=1` renews `runs/signoff.csv` and each grade's `runs/latency*.rst`, which a run otherwise leaves alone |
| `make eco` | the ECO flow on the routed 1.125 GHz top that `eco/start.sha256` names (release 1.5's): a patch applied to a copy of the sources, its synthesis, and the metal-only stages in `flow/eco` (`ECO_KIND=metal`): the plan on spares, its proof against the patched synthesis (`make eco-proof`, whose failures give the next plan its counterexamples), the patch, the route of the new connections and the splice; `ECO_KIND=logic` runs ECO 1's flow, which places new cells. The default is a test change kept for the flow and its cases (`tests/cases/eco_status_unmasked.patch`, `ECO_NAME=status_unmasked`, run eco-test-3); a real change gives its own `ECO_PATCH` and `ECO_NAME`, and `make eco-signoff` needs its configuration `kvsu_NAME`; `make eco-checks` runs flat timing and the own checks on the ECO'd top. Release 1.4's commit rebuilds ECO 2 |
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
(`make check-cases`).
