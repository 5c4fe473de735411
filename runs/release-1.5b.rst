release-1.5b: release 1.5, both grades signed off
=================================================

``make signoff RECORD=1`` on a clean checkout of commit 24f4883, with the lock beside it, from
10:36 to 12:31 UTC on 2026-12-27 (both grades side by side, the sign-off runs one at a time), then
``make handoff``. All four configurations pass the sign-off command, and flat timing passes in both
modes at both grades. The 1.25 GHz grade passes all eight own checks; the 1.125 GHz grade fails two.

.. code-block:: text

   SIGNOFF PASS kvsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kvsu_bank_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvsu_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   1.125 GHz  flat timing func +44.3 / +4.7 ps, shift +916.1 / +4.7 ps; FAIL own checks: 2 of 8 failed
   1.25 GHz   flat timing func +35.4 / +9.8 ps, shift +897.3 / +11.0 ps; PASS own checks: 8 of 8

The 1.25 GHz layouts are those of run grade-7 bit for bit (top DEF sha256 ``81f8d966...``,
partition ``f81b0174...``). The 1.125 GHz top's shift-mode hold repair of the AXI inputs found
-14.4 ps in the flow's extraction and repaired it to +21.2 ps; sign-off reads the top's hold at
+6.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz
     - 1.25 GHz
   * - top setup / hold, sign-off
     - +70.4 / +6.6 ps
     - +51.7 / +11.0 ps
   * - partition setup / hold, sign-off
     - +86.0 / +12.0 ps
     - +34.6 / +8.2 ps
   * - power at the workload
     - 296.46 mW
     - 330.19 mW (1.114 times)
   * - drop, partition / top / sum, worst rail
     - 0.286% / 1.756% / 1.998%
     - 0.397% / 1.652% / 2.048%
   * - SLVT share, unit / partition / top
     - 3.9% / 3.5% / 4.9%
     - 5.6% / 5.4% / 6.0%
   * - register means of clk / axi_clk, slow and fast corner
     - 435.7 / 435.9, 261.5 / 286.1 ps
     - 379.6 / 380.7, 236.0 / 245.6 ps
   * - the partitions' registers, flat mean, slow and fast corner
     - 394.8, 255.8 ps
     - 378.6, 251.1 ps
   * - coupling bound, setup doubled / hold left out
     - -47.1 / -5.1 ps
     - -25.8 / +4.6 ps
   * - crossing hold, axi_clk to clk / clk to axi_clk
     - not read
     - 25.4 / 53.7 ps
   * - top's cells: repair / hold / clock tree
     - 5,902 / 1,928 / 909
     - 5,752 / 1,727 / 941
   * - spares, partition / top; reach
     - 2,304 / 3,709; 16.4 / 21.7 um
     - 3,635 / 7,720; 12.9 / 14.0 um

The clock means, the coupling bound, the crossing hold, the cell counts and the partition inputs
come from ``make clock-figures``, ``coupling-timing``, ``grade-reading``, ``cell-census`` and
``partition-inputs`` run on this run's sign-off outputs after it.

The 1.125 GHz grade's two failing own checks have one cause. ``axi_clk``'s tree came late once
routed (its growth over the balance's estimate moved from 68 to 93 ps between routings of one tree,
runs release-1.5 and release-1.5a), and the trim, which can only slow a root, slowed ``clk``'s root
by about 45 ps to meet it at the slow corner. That left the partitions' registers 41 ps before the
top's at the slow corner: the skew check finds 7 of the 4,976 registers at the partition pins up to
52.7 ps from the mean (limit 44.4 ps), and the abstract study finds ``u_bank0`` and ``u_bank1``'s
port registers 52.1 and 48.2 ps from the top's, and ``u_bank1``'s append setup read 18.9 ps better
through the abstract than flat (margin 15 ps). The same offset misses the clock means aim at the
fast corner (24.6 ps). The fix lies in the roots' placement at the foot of the north channel, where
global routing overflows, and was not made in this release.

The 1.25 GHz grade's coupling bound misses at the east stream outputs after the second pass
(``st_key0_data[41]``, from a ``u_east`` register's output through two repeaters to the port),
where the flow's own extraction had read +38.5 ps after the pass in run grade-7; its clock means lie
9.6 ps apart at the fast corner against the aim of 8 ps.

``RECORD=1`` renewed ``runs/signoff.csv``, ``runs/latency.rst`` and ``runs/latency_1250.rst``. The
latency reports name the commit "with uncommitted changes": the change is ``runs/signoff.csv``,
which the same run had just renewed. The first ``make handoff`` put the 1.25 GHz grade's SPEF and
constraints at its folder's root with empty names; it was run again in the same build folder from
commit 3d39961, which fixes only ``handoff.mk``. The coupling between the levels was measured on
the 1.25 GHz layouts afterwards (run coupling-levels-4). Not run: the crossing hold and the coupling
between the levels of the 1.125 GHz grade.
