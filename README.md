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

*The routed top level of run clean-3 (commit e5be830), drawn by
`make kvsu-overview-picture`: the four partitions with their SRAM macros, the spine with the two
descriptor macros, and the east column, over the top's signal wires (M2 to M7).*

**Release 1.0 is commit e866bb3, signed off in run release-1.** One `make signoff` and one
`make handoff` from a clean checkout of that commit gave SIGNOFF PASS for the partition `kvsu_bank`
and the top `kvsu`, flat timing across both levels passed in both modes, all seven of the project's
own checks passed, and the hand-off views were written (`runs/release-1.rst`). Its figures equal
those of the closing run clean-3 (commit e5be830), which the table gives. Later commits change only
the run records and this file. The pending list is empty. Power and supply drop rest on estimated
macro powers and on SRAM views that are typical only, so those figures are estimates. The RTL is
frozen at commit e4b968c.

Closed in 1.0: both levels from RTL to GDS, hand-off views of both levels, the partition abstract in
its four placements, the latency report on the release netlists, and the design review rows, with
the reset cases and the mutants of a second draw. Open, as the integration notes list under Not yet
closed: the top's 5,689 hold buffers, many of which serve only the 12 ps margin; the partition's
input-port hold buffers; the thin setup of 8.6 ps at the partition's SRAM chip enable; four top scan
chains left in location order; partition mutant 28 of a second draw, which only the partition's reset
bench in CI catches; and the estimates behind power and drop.

| target | specification | measured (run clean-3, commit e5be830) |
|---|---|---|
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +8.6 ps / +14.3 ps |
| core clock, top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +34.9 ps / +11.3 ps |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +34.6 / +11.4 ps, shift +898.2 / +11.4 ps |
| east stream throughput | 4 beats per cycle | 4.0 (`FIGURE stream_beats_per_cycle`, bench workload) |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists (runs/latency.rst) |
| append visibility | at most 7 cycles | 5 (bench and final netlists) |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.42% (VDD) / 1.83% (VSS) / 2.20% (VSS), estimates |
| SLVT share | at most 32% of cells | 12.7% of the unit (15.5% partition, 6.7% top) |
| partition utilization, placed (routed) | 52% within 2 points once placed | 51.7% (53.8%) |
| outline | west-east 1.2 to 1.4 times the height | 449.28 x 362.88 um (1.238) |
| plain channels | at most 12 um | 10.368 um |
| cells, partition / top's own, synthesized (routed) | about 24,000 / 16,000 | 12,739 / 15,998 (18,564 / 33,690) |
| partition abstract in its four placements | pins on tracks, straps joined, timing within the top's margins | valid in all four (`make abstract-study`) |
| coverage, lines and branches | 90% | 100% / 100% at both levels |
| mutants, all / control (sign-off draw) | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 20; top survivor 92 changes no output by the project's own proof (`make ci-mutant-proof`) |

Run clean-3 ran with `RECORD=1`, which renewed `runs/signoff.csv` from its figures. The runs are
recorded in `runs/`.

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
| `make ci` | the CI checks: sign-off of the sources and bench at both levels, the partition's flow through global placement with its constraint, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off runs, the floorplan check cases, the bump-site table against its generator, the partition's reset bench and the proof of top mutant 92 |
| `make kvsu_bank-place`, `make kvsu-place` | a level through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, flat timing and the project's own checks; `RECORD=1` renews `runs/signoff.csv` and `runs/latency.rst`, which a run otherwise leaves alone |
| `make handoff` | the hand-off views into build/handoff: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per corner and SDC per mode of both levels, the partition port budgets and the latency report |
| `make abstract-study` | the partition abstract in its four placements against the top's tracks, straps, drop and flat timing |
| `make bump-sites` | the bump-site table of the top's IR check, generated from the grid of the integration notes |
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
