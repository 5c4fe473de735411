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

![placed top level](doc/images/kvsu_placed.png)

**Status: not signed off.** The table below gives each target against the latest measured figure,
with the commit and run that produced it. Open items stand in `signoff/pending`.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 888.9 ps | see runs/runs.csv | |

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
| `make checks` | the project's own checks (scan shift, four-state reset, latency report, layout targets, IR across levels, skew) |

The test command is `make ci`, which `.ci/run` calls.
