# yaroslavl-kvsu

A KV-cache streaming unit for a deterministic language-model inference chip, in ASAP7 at 1.125 GHz
(888.9 ps at SS, 0.63 V, 100 C). The unit stores the key and value cache of one pair of attention
slices in four identical hardened bank partitions (`kvsu_bank`, 32 SRAM macros of 256x128) and
streams it east at a fixed latency, four 256-bit beats per cycle, while append beats arrive from
the west at one beat per cycle. The top level (`kvsu`) holds the append broadcast, the spine
stations, a 4x4 crossbar, a cycle-stamped sequencer with two 256x64 descriptor macros, and an
AXI4-Lite slave at half the core clock. The compiler fixes every access cycle, so nothing in the
unit arbitrates, and every collision that a schedule can still cause has a defined outcome and an
error counter.

![routed top level](doc/images/kvsu_overview.png)

*The routed top level of release 1.2 (run release-1.2, commit 31abc67), drawn by
`make kvsu-overview-picture`: the four partitions with their SRAM macros, the spine with the two
descriptor macros, and the east column, over the top's signal wires (M2 to M7).*

**Release 1.2 is commit 31abc67, signed off in run release-1.2.** One `make signoff` and one
`make handoff` from a clean checkout of that commit gave SIGNOFF PASS for the partition
`kvsu_bank`, for the top `kvsu` as release 1.1 built it, and for the ECO'd top `kvsu_eco1`; flat
timing across both levels passed in both modes, all seven of the project's own checks passed on the
ECO'd design, the latency report is unchanged, and the hand-off views were written from the ECO'd
top (`runs/release-1.2.rst`). The table gives its figures. Later commits change only documents,
run records and the package list of the CI script. Release 1.2 changes one behaviour: a
write to an error counter clears it at the first `clk` edge of the clear and loses no event, where
release 1.1 lost the event registered at that edge. It is made as an ECO on release 1.1's routed
top: make applies the patch in `eco/` (RTL, model and bench) to a copy of the sources under
`build/eco1`, synthesizes it with the release's settings, and `make eco` brings the 41-cell patch
into the routed top that make rebuilds from the frozen scripts, after checking that top's
checksum against release 1.1's layout (`runs/eco-1.rst`). The frozen RTL, bench and scripts are
unchanged, and `signoff lock` passes. Power and supply drop rest on estimated macro powers and on
SRAM views that are typical only, so those figures are estimates.

**Release 1.1 is commit 339d57a, signed off in run release-1.1** (`runs/release-1.1.rst`). It took
the hold buffers and the clock trees of release 1.0 to their causes (`runs/hold-clock-1.rst`).
**Release 1.0 is commit e866bb3, signed off in run release-1** (`runs/release-1.rst`).

Open, as the integration notes list under Not yet closed: the ECO's new crossing into `clear_seen`
holds by 5.2 ps at sign-off, below the top's repair margin of 6 ps, because sign-off gives the
clock ports a driver delay that the router does not; the partition's 721 hold buffers against an
aim of 632; the top's `clk` tree, 445 ps deep at the slow corner against an aim of 350 ps; the
top's own power, above release 1.0's; partition mutant 28 of a second draw, which only the
partition's reset bench in CI catches; and the estimates behind power and drop.

| target | specification | measured (run release-1.2, commit 31abc67) |
|---|---|---|
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +61.7 ps / +12.9 ps |
| core clock, ECO'd top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +53.2 ps / +5.2 ps (release 1.1: +91.8 / +7.2) |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +53.2 / +5.2 ps, shift +772.8 / +5.2 ps |
| error counter clear | no event lost or counted twice | exact in the bench's `clear` run on the RTL and both ECO netlists; release 1.1's RTL fails it |
| ECO, cells added / removed / resized / moved, nets rerouted | 93 / 28 / 13 / 0 / 150 at most (the ECO's targets) | 41 / 28 / 0 / 0 / 82 |
| east stream throughput | 4 beats per cycle | 4.0 (`FIGURE stream_beats_per_cycle`, bench workload) |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists (runs/latency.rst) |
| append visibility | at most 7 cycles | 5 (bench and final netlists) |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.33% (VSS) / 1.75% (VSS) / 2.08% (VSS), estimates |
| power at the workload, top with partitions | no limit | 298.18 mW (release 1.1: 298.18), estimate |
| SLVT share | at most 32% of cells | 4.6% of the unit (3.8% partition, 6.3% top) |
| partition utilization, placed (routed) | 52% within 2 points once placed | 51.3% (52.3%) |
| outline | west-east 1.2 to 1.4 times the height | 449.28 x 362.88 um (1.238) |
| plain channels | at most 12 um | 10.368 um |
| cells, partition / top's own, synthesized (routed) | about 24,000 / 16,000 | 12,742 / 16,178 (15,987 / 31,254) |
| hold buffers, partition / top (aim of release 1.1: half of release 1.0) | at most 632 / 2,844 | 721 (missed) / 1,528 (release 1.1: 1,543; the ECO removed 15) |
| top clock insertion, slow corner (aim of release 1.1) | 350 ps or less | 436.0 ps (sign-off, release 1.1), 445.0 ps mean of the `clk` registers (missed) |
| skew at the partition's port registers, flat, every corner | within 44.4 ps of the mean | 28.2 ps at the slow corner |
| partition abstract in its four placements | pins on tracks, straps joined, timing within the top's margins | valid in all four (`make abstract-study`) |
| coverage, lines and branches | 90% | 100% / 100% at both levels and on the ECO's patched design |
| mutants, all / control (sign-off draw) | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 20, ECO'd top 30 / 19; the top's survivor 92 changes no output by the project's own proof (`make ci-mutant-proof`) |

`runs/signoff.csv` holds the figures that runs clean-4 (partition and top) and the ECO's sign-off
with `RECORD=1` (`kvsu_eco1`) recorded. The runs are recorded in `runs/`.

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
| `make ci` | the CI checks: sign-off of the sources and bench at both levels and of the ECO's patched sources, the partition's flow through global placement with its constraint, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off runs, the floorplan check cases, the bump-site table against its generator, the partition's reset bench and the proof of top mutant 92 |
| `make kvsu_bank-place`, `make kvsu-place` | a level through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS and the sign-off command on each, then ECO 1 on the routed top, the clear run on its netlists and the sign-off command on the ECO'd top (`kvsu_eco1`), flat timing and the project's own checks on the ECO'd design; `RECORD=1` renews `runs/signoff.csv` and `runs/latency.rst`, which a run otherwise leaves alone |
| `make eco` | ECO 1: the patch in `eco/` applied to a copy of the sources, its synthesis, and the stages in `flow/eco` on the routed top of release 1.1, to `build/eco1/results/6_final.gds` |
| `make eco-netlist-bench`, `make eco-picture` | the bench's clear run on the patched RTL and the ECO's synthesized and routed netlists; the picture of the ECO region |
| `make handoff` | the hand-off views into build/handoff, the top's from the ECO'd database: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per corner and SDC per mode of both levels, the partition's mean register latency at each corner, the partition port budgets and the latency report, with their checksums |
| `make abstract-study` | the partition abstract in its four placements against the top's tracks, straps, drop and flat timing |
| `make bump-sites` | the bump-site table of the top's IR check, generated from the grid of the integration notes |
| `make cell-census`, `clock-figures`, `margin-study`, `station-paths` | the studies behind the run records: cells by kind and hold buffers by the pin they serve, clock latency per clock, the differences behind the repair margins, and the hold paths into the top's station registers at a stage |
| `make checks` | the project's own checks (scan shift, four-state reset, latency report, layout targets, IR across levels, skew, abstract study) |

The test command is `make ci`, which `.ci/run` calls.

## Own checks

Beside the sign-off command, `make checks` runs the project's own checks: a scan shift through all
40 chains of the final netlists (no macro enabled while shifting), a four-state reset simulation of
the RTL and the netlists, the read latency report, the layout targets (utilization of the placed
partition, SLVT share, channels, placement grid), the IR drop added across the levels, the skew at
the partition pins and the abstract study. `make flat-timing` times both levels flat with
extracted parasitics. Each has a bad input under `tests/cases/` that it must reject
(`make check-cases`).
