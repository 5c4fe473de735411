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

*The routed top level of release 1.3 (run release-1.3c, commit e4ff983), drawn by
`make kvsu-overview-picture`: the four partitions with their SRAM macros, the spine with the two
descriptor macros, and the east column, over the top's signal wires (M2 to M7).*

**Release 1.3 is commit e4ff983, signed off in run release-1.3c.** One `make signoff RECORD=1` and
one `make handoff` from a clean checkout of that commit gave SIGNOFF PASS for the partition
`kvsu_bank` and the top `kvsu`; flat timing across both levels passed in both modes, all seven of
the project's own checks passed, the latency report is unchanged at 5, 6 and 5, and the hand-off
views were written (`runs/release-1.3c.rst`). It is a new base revision of both levels: ECO 1, the error counter clear of release 1.2, is part of the RTL
(the RTL freeze moved to commit d3c1bf9 for it), the router's own noise cures no longer put
buffers on the nets into and over the partitions, the partition takes minimum input delays that the
top's layout gives, and the clock roots are balanced at both corners and trimmed on the routed
layout. The top is routed twice: between the passes the weak drivers of paths that the buses'
coupling slows most are sized up. Power and supply drop rest on estimated macro powers and on SRAM
views that are typical only, so those figures are estimates. Later commits change only documents,
run records and the ECO flow's start checksum (`eco/start.sha256`, that of this run's routed top).
One of those documents is in the hand-off: the budgets manual of commit e4ff983 gave an earlier
derivation of the partition's minimum input delays (8, 17, 26, 25 and 55 ps) than its constraints
and views carry (15, 12, 22, 30 and 45 ps); take `doc/budgets.rst` from main (design review E10).
Release 1.3's first build, commit 3bcb925 in run release-1.3 (`runs/release-1.3.rst`), passed
sign-off as well, without the second routing pass, and missed the coupling bound at 31 endpoints.

**Release 1.2 is commit 31abc67, signed off in run release-1.2** (`runs/release-1.2.rst`): ECO 1 as a
patch on release 1.1's routed top. **Release 1.1 is commit 339d57a, signed off in run release-1.1**
(`runs/release-1.1.rst`), and **release 1.0 is commit e866bb3, signed off in run release-1**
(`runs/release-1.rst`). Each release is rebuilt from a clean checkout of its commit with
`make signoff` then `make handoff` (release 1.2's `make signoff` also runs ECO 1 on release 1.1's
top and signs off `kvsu_eco1`), with `../shared` beside the checkout for the lock.

Open, as the integration notes list under Not yet closed: the buses' coupling bound, which the top
misses for setup with its coupling doubled (one endpoint, -3.9 ps, a read data bit into station 0
behind two INVx1 rebuffers; the cause, weak drivers on long coupled wires, and the three ways tried,
spacing, sizing on the routed layout and the kept second routing pass, are in
`runs/coupling-bound-1.rst`) and meets for hold with it left out; the coupling between the levels,
which neither extraction sees; the partition's minimum input delays, which rest on an earlier
layout of the top (met on release 1.3's, by at least 3.6 ps); the surviving mutants 28 (partition,
second draw) and 92 (top); and the estimates behind power and drop.

| target | specification or aim | measured (run release-1.3c, commit e4ff983) |
|---|---|---|
| core clock, partition, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +57.6 ps / +11.1 ps |
| core clock, top, slow corner setup / fast corner hold | 888.9 ps, slack >= 0 | +66.9 ps / +9.0 ps (release 1.2's ECO'd top: +53.2 / +5.2) |
| flat timing across both levels, setup at SS / hold at FF | slack >= 0 | func +63.8 / +9.0 ps, shift +901.5 / +9.0 ps |
| error counter clear | no event lost or counted twice | exact in the bench's `clear` run, a sign-off run of the top since release 1.3 |
| two clears at least three `axi_clk` cycles apart | proved | unbounded proof on the AXI slave (`make ci-clear-spacing`); a slave that takes writes back to back fails it |
| east stream throughput | 4 beats per cycle | 4.0 (bench workload) |
| read latency, every partition and sub-bank | at most 12, all equal | 5, spread 0 (bench); 5 on all 16 sub-banks of the final netlists (runs/latency.rst) |
| append visibility | at most 7 cycles | 5 (bench and final netlists) |
| static IR drop, partition / top / sum, worst rail | 0.5% / 2.0% / 2.5% | 0.352% (VDD) / 1.753% (VSS) / 1.984% (VSS), estimates |
| power at the workload, top with partitions | no limit | 296.05 mW (release 1.2: 298.18), estimate |
| SLVT share | at most 32% of cells | 4.0% of the unit (3.7% partition, 4.9% top) |
| partition utilization, placed (routed) | 52% within 2 points once placed | 51.3% (52.2%) |
| outline | west-east 1.2 to 1.4 times the height | 449.28 x 362.88 um (1.238) |
| plain channels | at most 12 um | 10.368 um |
| cells, partition / top's own, synthesized (routed) | about 24,000 / 16,000 | 12,751 / 16,206 (15,712 / 24,674) |
| skew at the partition's port registers, flat, every corner | within 44.4 ps of the mean | 27.8 ps at the slow corner |
| partition abstract in its four placements | pins on tracks, straps joined, timing within the top's margins | valid in all four (`make abstract-study`) |
| coverage, lines and branches | 90% | 100% / 100% at both levels |
| mutants, all / control (sign-off draw) | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 20; the top's survivor 92 changes no output by the project's own proof |
| aim: the top's repair cells | at most 6,135 (half of 12,270) | 5,300 (met; 318 more resized by the second routing pass) |
| aim: the top's own power at the workload | at most 21.0 mW | 18.98 mW (met; release 1.2: 21.40) |
| aim: no electrical margin given away | slew, load and fanout limits and margins as before | electrical check passes at both levels with the limits and repair margins of release 1.2 (met) |
| aim: hold buffers in the partition | at most 632 | 463 (met; release 1.2: 721) |
| aim: flat hold in both modes | met | +9.0 ps in both (met) |
| aim: abstract study in all four placements | valid | valid (met) |
| aim: register means of `clk` and `axi_clk`, sign-off, slow / fast corner | within 8 ps at both | 2.4 / 0.4 ps apart (met; release 1.2: 1.6 / 17.0) |
| aim: every path between the clocks, hold at sign-off | at least 6 ps | top's worst hold +9.0 ps over all paths (met) |
| `clk` tree, sign-off mean at the slow corner | not above release 1.2's 436.0 ps | 426.4 ps |
| coupling bound of the buses (the plan's): top timed with coupling doubled (setup) / left out (hold) | slack >= 0 | -3.9 ps at 1 endpoint (missed; first build -59.8 ps at 31) / +6.3 ps (met) |
| share of coupling capacitance, all top nets, sign-off's extraction | as low as the routing plan gives | 0.458 (release 1.2: 0.534); read data 0.442 (0.599), east streams 0.508 (0.614) |

`runs/signoff.csv` holds the figures that run release-1.3c recorded with `RECORD=1` for both levels,
beside the ECO'd top's of release 1.2. The runs are recorded in `runs/`.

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
| `make ci` | the CI checks: sign-off of the sources and bench at both levels, the partition's flow through global placement with its constraint, floorplan and scan checks, equivalence of that netlist with the RTL, the early sign-off runs, the floorplan check cases, the bump-site table against its generator, the partition's reset bench, the proof of top mutant 92, the proof that two error counter clears are three `axi_clk` cycles apart, and the budgets manual's minimum input delays against the partition's constraints with its bad input |
| `make kvsu_bank-place`, `make kvsu-place` | a level through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS and the sign-off command on each, flat timing and the project's own checks; `RECORD=1` renews `runs/signoff.csv` and `runs/latency.rst`, which a run otherwise leaves alone |
| `make eco ECO_PATCH=FILE ECO_NAME=NAME` | an ECO: the patch applied to a copy of the sources, its synthesis, and the stages in `flow/eco` on the routed top of the release that `eco/start.sha256` names (release 1.3), to `build/NAME/results/6_final.gds`; `make eco-signoff` signs it off with a configuration of its own |
| `make eco-netlist-bench ECO_BENCH_RUNS=...`, `make eco-picture` | the bench runs that an ECO adds on its patched RTL and netlists; the picture of the ECO region |
| `make handoff` | the hand-off views into build/handoff: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per corner and SDC per mode of both levels, the partition's mean register latency at each corner, the partition port budgets and the latency report, with their checksums |
| `make abstract-study` | the partition abstract in its four placements against the top's tracks, straps, drop and flat timing |
| `make bump-sites` | the bump-site table of the top's IR check, generated from the grid of the integration notes |
| `make cell-census`, `clock-figures`, `margin-study`, `station-paths`, `coupling`, `coupling-timing`, `partition-inputs` | the studies behind the run records: cells by kind and hold buffers by the pin they serve, clock latency per clock, the differences behind the repair margins, the hold paths into the top's station registers at a stage, the buses' coupling and repair cells by bus, the top timed with its coupling doubled and left out, and the partition's inputs flat against alone |
| `make checks` | the project's own checks (scan shift, four-state reset, latency report, layout targets, IR across levels, skew, abstract study) |

The test command is `make ci`, which `.ci/run` calls.

## Own checks

Beside the sign-off command, `make checks` runs the project's own checks: a scan shift through all
40 chains of the final netlists (no macro enabled while shifting), a four-state reset simulation of
the RTL and the netlists, the read latency report, the layout targets (utilization of the placed
partition, SLVT share, channels, placement grid), the IR drop added across the levels, the skew at
the partition pins and the abstract study. The budgets manual's minimum input delays are compared with
the partition's constraints in CI and by `make handoff`, which ships the manual. `make flat-timing` times both levels flat with
extracted parasitics. Each has a bad input under `tests/cases/` that it must reject
(`make check-cases`).
