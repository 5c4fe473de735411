coupling-bound-1: the buses' coupling bound at the top
====================================================

Release 1.3's first build (commit 3bcb925, run release-1.3) met the coupling bound of the bus
routing plan (specification, Bus routing) for hold and missed it for setup: with the top's
extracted coupling doubled at the slow corner, 31 endpoints failed, the worst by 59.8 ps, 16 of them
east stream outputs. This record finds the cause, and the attempts to meet the bound. Runs r22 to
r28 are layout runs of the top on release 1.3's RTL, each started from a copy of run r21's folder,
whose stages up to the clock tree equal release-1.3's (the same database checksum), with the
partition of run r20 (release-1.3's partition). Runs r22 to r26 used the build folder ``r22`` in
turn; r27 and r28 had folders of their own. The bound was read with ``make coupling-timing`` on
sign-off's parasitics (``signoff run --only parasitics`` or a whole run) and, between runs, on the
flow's own extraction.

The cause
---------

The worst path of release-1.3, read with the coupling doubled and with sign-off's parasitics:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2   11.0  139.7  156.9  639.6 v u_east.g_stream[0].data[32]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        1   20.5  327.0  192.6  832.1 ^ _16905_/Y (INVx1_ASAP7_75t_R)
        1   21.4  148.2  111.3  943.4 ^ load_slew8610/Y (BUFx2_ASAP7_75t_L)
                  175.5   34.5  977.9 ^ st_key0_data[32] (out)
                                -59.8   slack (VIOLATED)

With the coupling as extracted the same path met by 69.1 ps; the INVx1 drove 12.2 fF, of which
8.3 fF coupling, down 54 um of M7 in the east column. Repair for the plain extraction had left a
weak driver on a long coupled wire, where doubling the coupling costs most: an INVx4 in its place,
tried in the timer alone, took the path to +49.3 ps. The east streams' long runs had no free track
beside them either, though the plan spaces them: 728 of their 730 nets of 50 um or more lacked
the rule on the routed layout (``u_east*/QN`` drivers, nets followed through buffers and inverters),
as a net to an output port counted only its driver's pin, and the global route's repair had split
the others with buffers into new nets, which take no rule. The read data kept it on 2,140 of 2,147
such nets.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - kept
   * - r22
     - the east streams' long runs spaced as the plan says: a net's ports counted in its span, and
       the rule given again after the global route's repair, with a second global route
     - 2,814 spaced bus nets against 2,205; the global route overflowed by 112 tracks at 102 gcell
       edges (19 short), setup -126.9 ps and hold -58.4 ps at the global route; stopped before
       detailed routing
     - no: the east column cannot hold the streams at twice the spacing
   * - r23
     - after the routed repair, in the routing stage's session: the slowest stage of each path that
       misses the bound, with the flow's extraction and coupling doubled, sized one step up while
       that gains time; the sized cells legalized and their nets routed again incrementally
     - 80 cells, the flow's doubled-coupling slack -26.2 to +44.3 ps; the detailed router went from
       271 violations to over 50,000 and was stopped
     - no
   * - r24
     - the same in the fill stage's own session, with a full global route before the detailed route
     - 145 cells; the detailed router went from 1,990 violations to over 60,000 and was stopped
     - no
   * - (trials)
     - on r24's routed layout, outside the flow: some of the sizes, sizes kept to free sites,
       routing without timing, and every wire taken out and routed from a new global route
     - 1, 10 and 80 sizes routed clean, 40 clean after 13 iterations, 84 and 145 diverged, as did
       sizes kept to free sites and routing without timing; from no wires the route closed with 0
       violations but the doubled-coupling slack fell to -259.6 ps, as the global route's repairs
       no longer matched the routes
     - no
   * - r25
     - a second pass: the sizes chosen on the first pass's routed layout (kept to free sites),
       made on a copy of its global route, and the layout routed in detail again from there
     - 78 cells, 10 endpoints could not gain; the route closed; the flow's doubled-coupling slack
       -7.9 ps
     - the method
   * - r26
     - the same, the sized cells legalized at the global route (largest move 1.0 um), aiming 60 ps
       past zero in the flow's extraction
     - 120 cells; sign-off's doubled-coupling slack -13.2 ps at 3 endpoints (the AXI read data
       from ``u_reset.core_up``; release-1.3: -59.8 ps at 31), hold with coupling left out +5.9 ps;
       a whole sign-off run passed all but the two checks that a run outside a release build
       cannot pass (levels and record); flat timing +43.8 / +8.7 ps; own checks passed where they
       could run on this folder
     - no: missed
   * - r27
     - aiming 90 ps past zero
     - 318 cells; sign-off's doubled-coupling slack -3.9 ps at 1 endpoint (a read data bit from
       ``u_bank0`` through two INVx1 rebuffers), hold +6.3 ps; sign-off's slack, electrical, power
       and clock checks passed; the top's own power 18.98 mW (release-1.3: 18.91)
     - yes, as the best of the three margins; the bound stays missed
   * - r28
     - aiming 120 ps past zero
     - 376 cells; sign-off's doubled-coupling slack -29.6 ps at 1 endpoint (the same read data
       bit), hold +6.5 ps
     - no: the second route lost more there than the margin bought

The flow's extraction keeps fewer small couplings apart than sign-off's (shares of 0.299 against
0.459 over all top nets in release-1.3), so it reads doubled coupling more kindly: on r26 it read
the AXI read data path at +20.9 ps where sign-off read -13.2 ps. The second pass also moves
paths: the same AXI path stood at +69.6 ps in the flow after the sizes were chosen, and at +20.9 ps
after the second route, its clock trim and routed repair. The margin past zero covers both.

The flow keeps the pass at 90 ps (commit e4ff983). The release run of that commit, release-1.3c,
built the top from an empty folder and gave run r27's figures: 318 cells resized, the bound missed
by 3.9 ps at the same endpoint, hold with the coupling left out +6.3 ps, the top's own power
18.98 mW, and SIGNOFF PASS at both levels (run record release-1.3c). The bound stays a listed miss.
