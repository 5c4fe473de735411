release-1.2: the release run of 1.2
===================================

``make signoff`` and then ``make handoff`` ran on a fresh clone of commit 31abc67 with an empty
build folder, from 05:19 to 06:33 UTC, without ``RECORD``, while a trial of CI shared the machine
for its first 14 minutes. The run rebuilt both levels from the frozen scripts, checked the routed
top's checksum against release 1.1's layout, applied ECO 1 and signed off all three configurations.
The record check of each passes against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release 1.1 routed top: .../build/flow/kvsu/base/results/6_final.def, sha256 082628e8...948259b
   PASS eco plan: 192 changed and 1 added registers get the patched function
   PASS eco bench: clear on the rtl design
   PASS eco bench: clear on the synth design
   PASS eco bench: clear on the routed design
   SIGNOFF PASS kvsu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing func SS: worst setup slack 53.2 ps
   flat timing func FF: worst hold slack 5.2 ps
   flat timing shift SS: worst setup slack 772.8 ps
   flat timing shift FF: worst hold slack 5.2 ps
   PASS scan shift of kvsu: 25872 scan flops, 25872 on the chains, every chain delivers its
        pattern with its length and polarity, no macro enabled
   PASS read latency 5, dispatch 6 and append visibility 5 on all 16 sub-banks
   PASS own checks: 7 of 7

The partition and the top as the flow builds them have the figures of release 1.1. The ECO'd top
has the frozen figures 41 cells added, 28 removed, 0 resized, 0 moved and 82 nets rerouted, against
targets of 93, 28, 13, 0 and 150, and the frozen check passes with 1 clock-tree and 28 placement
exceptions. Its worst setup is +53.2 ps and its worst hold +5.2 ps, both on the new logic, and its
power at the workload is 298.18 mW (release 1.1: 298.18). The own checks ran on the ECO'd design:
scan shift through all 40 chains, four-state reset of the patched RTL and the netlists, the latency
report, the layout targets (unit 95,202 cells, 4.6% SLVT), supply drop across the levels (VSS
2.083%), skew at the partition pins (28.2 ps at the slow corner) and the abstract study.

``make handoff`` wrote GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per
corner and SDC per mode of both levels, the top's from the ECO'd database, with the partition's
mean register latency at each corner, the port budgets and the latency report, with their
checksums. ``signoff lock`` passes in the clone, and the checkout was left unmodified. Its latency
report, copied by hand, is ``runs/latency.rst``. The ECO itself is recorded in ``runs/eco-1.rst``.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``), which now also runs the sign-off command's
lock, design, bench, coverage and mutant checks on ``kvsu_eco1``: 11 passed, 0 failed, in 862 s on
commit 31abc67 (while this run shared the machine) and in 880 s on commit 2f96511.
