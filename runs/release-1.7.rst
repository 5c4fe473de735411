release-1.7: release 1.7, the 1.125 GHz grade signed off, the 1.25 GHz grade not
===================================================================================

``make signoff RECORD=1`` on a clean checkout of commit 2788ec5, with the lock beside it, from 05:47
UTC on 2026-12-28 (both grades side by side, the sign-off runs one at a time). The commit holds the
1.125 GHz top's two new aims of its repair after routing (the partitions' input budgets and hold
with the coupling left out, run hold-budget-3). Both partitions' DEFs equal release 1.6's bit for
bit, as does the 1.25 GHz top's (``178ff62a...``); the 1.125 GHz top's is run hold-budget-3's
(``bbe1372a...``).

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func SS: worst setup slack 84.2 ps        (1.125 GHz)
   flat timing func FF: worst hold slack 7.6 ps
   flat timing shift SS: worst setup slack 923.9 ps
   flat timing shift FF: worst hold slack 7.6 ps
   PASS own checks: 8 of 8
   grade 1125: make signoff-grade passed
   1.25 GHz: flat timing func +20.4 / -3.0 ps, shift +909.5 / +1.7 ps; FAIL own checks: 1 of 8 failed
   FAIL u_bank0 scan: the abstract reads setup 24.3 ps better than flat timing, over the 15 ps margin
   FAIL u_bank2 scan: the abstract reads setup 18.5 ps better than flat timing, over the 15 ps margin

The 1.125 GHz grade is signed off. Against release 1.6: top +90.6 / +7.6 ps (+90.6 / +6.5), flat
hold +7.6 ps in both modes (+6.5), the partition's input budgets met by 7.4 ps or more, the scan
inputs by 15.7 ps (-6.3 ps), and the coupling bound +24.6 / +1.5 ps (+24.6 / -7.9). Power at the
workload 297.07 mW and the drop (0.286% / 1.756% / 1.998% on VSS) are unchanged to the figures'
digits, SLVT 4.1% / 3.5% / 5.4%, skew at the partition pins 23.1 ps at the slow corner (limit 44.4),
spares 2,304 / 3,692 at reaches of 16.4 / 20.0 um, the clock means 391.7 / 389.3 ps and 249.7 /
239.7 ps (the fast corner's 10.0 ps still over the aim of 8), crossing hold 52.2 / 23.1 ps, and the
top's cells 30,553 routed (repair 5,569, hold 3,713, clock tree 944). These come from ``make
partition-inputs``, ``coupling-timing``, ``clock-figures``, ``cell-census`` and ``grade-reading`` on
this run's sign-off outputs. The coupling between the levels was not measured again.

The 1.25 GHz grade is not signed off. Its layouts are release 1.6's bit for bit, and every figure
read on them equals run release-1.6's: top +36.0 / +10.9 ps, flat hold -3.0 ps at six east stream
outputs, the abstract study failing on the scan paths (24.3 and 18.5 ps over the 15 ps margin), the
partition inputs 4.1, 2.6 and 1.5 ps short at the reset, append descriptors and append data, the
clock means 1.3 / 14.1 ps apart, the coupling bound +8.6 / +4.6 ps, and the cells 5,279 / 2,651 /
892 (repair, hold, clock tree), from the same studies on this run's outputs. Their cause, the
partitions' clock about 20 ps after the top's ``clk`` registers, is that of run release-1.6. An ECO
of release 1.6's two RTL mends on release 1.5's layout of the grade, which met these figures, did
not converge in routing (run mends-eco-1).

``make handoff`` then wrote both grades' views in the run's build folder (66 files in its checksum list).

``RECORD=1`` renewed ``runs/signoff.csv``, ``runs/latency.rst`` and ``runs/latency_1250.rst``. Not run
on this release: the coupling between the levels, and the ECO flow on the release build itself (run
eco-test-5 ran it on run hold-budget-3's top, which equals this run's bit for bit).
