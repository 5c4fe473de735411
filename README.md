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

*The routed top level of the clean baseline build at commit 02fd80b (RUN=base), drawn by
`make kvsu-overview-picture`: the four partitions with their SRAM macros, the spine with the two
descriptor macros, and the east column, over the top's signal wires (M2 to M7).*

**Status: not signed off.** The latest sign-off run of each level says SIGNOFF PASS: the partition
`kvsu_bank` in run bank-5 and the top `kvsu` in run top-6. They were separate runs, not one
`make signoff` of a clean checkout, the testbench has been strengthened since (coverage and mutant
runs), and the project's own layout check still fails on the partition's routed utilization, which
stands in `signoff/pending`. The RTL is frozen at commit e4b968c. Each figure below names the run
that measured it; the runs are recorded in `runs/`.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +22.1 ps / +0.4 ps | e9e15a0, bank-5 |
| core clock, top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +46.8 ps / +4.7 ps | a955942, top-6 |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +40.8 / +1.1 ps, shift +841.6 / +1.1 ps | `make flat-timing` on top-6 and bank-5 |
| east stream throughput | 4 beats per cycle | 4.0 (`FIGURE stream_beats_per_cycle`) | bench workload, bank-5 and top-6 |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists | bank-5, top-6; runs/latency.rst |
| append visibility | at most 7 cycles | 5 | bank-5, top-6; runs/latency.rst |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.40% (VDD) / 1.83% (VSS) / 2.11% (VSS) | bank-5, top-6, `make check-ir` |
| SLVT share | at most 32% of cells | 11.2% of the unit (12.8% partition, 7.1% top) | `make check-layout` on bank-5 and top-6 |
| partition utilization | 52% | 51.7% placed, 54.6% routed (the routed figure is listed as a miss) | bank-5 |
| outline | west-east 1.2 to 1.4 times the height | 449.28 x 362.88 um (1.238) | top-6 |
| plain channels | at most 12 um | 10.368 um | `make check-layout` |
| cells, partition / top's own (synthesized) | about 24,000 / 16,000 | 12,739 / 16,022 (20,925 / 33,540 routed) | bank-5, top-6 |
| coverage, lines and branches | 90% | 100% / 100% at both levels | 8cc8e9b, bench runs |
| mutants, all / control | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 20 | 8cc8e9b |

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
| `make ci` | the CI checks: sign-off of the sources and bench at both levels, the partition's flow through global placement with its constraint, floorplan and scan checks, equivalence of that netlist with the RTL, and the early sign-off runs |
| `make kvsu_bank-place`, `make kvsu-place` | a level through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | the hand-off views into build/handoff: GDS, netlist, SPEF and SDC of both levels, and the partition's LEF and Liberty views for each corner (the top's own LEF and Liberty views are not written yet) |
| `make checks` | the project's own checks (scan shift, four-state reset, latency report, layout targets, IR across levels, skew) |

The test command is `make ci`, which `.ci/run` calls.

## Own checks

Beside the sign-off command, `make checks` runs the project's own checks: a scan shift through all
40 chains of the final netlists (no macro enabled while shifting), a four-state reset simulation of
the RTL and the netlists, the read latency report, the layout targets (utilization, SLVT share,
channels, placement grid), the IR drop added across the levels, and the skew at the partition pins.
`make flat-timing` times both levels flat with extracted parasitics. Each has a bad input under
`tests/cases/` that it must reject (`make check-cases`).
