spare-1 and spare-2: spare cells in both levels
================================================

Release 1.4 puts spare cells into both levels (specification, Spare cells), so that a change after
tape-out can be made on the metal layers. Both runs are full builds of both levels from commit
96221cb with the spare scripts uncommitted (runs spare-1 and spare-2, build folders ``s1`` and
``s2``); spare-2 is the plan that was committed (7f353d8) and that release 1.4 repeats.

Run spare-1
-----------

The first plan placed one cluster on a grid of 26 um in every tile that held cells at global
placement, clocked the spare flip-flops from the tree, and set the reach R at 40 um. It gave 950
spares a partition and 1,695 at the top. The review of that plan (design review S1 to S11) showed
that its delay model was far too kind (215 ps for a spare at 40 um behind an x1 driver), that
clocked spares break the power target, and that the reach must be measured from logic cells alone.
The spare check on spare-1's routed layouts agreed with the review on the top: every logic kind lay
71.4 to 74.5 um from some cell.

.. code-block:: text

   FAIL spares kvsu: OAI21x1 reach 74.5 um at load_slew8767 (447.3, 74.1) exceeds 40 um
   PASS spares kvsu_bank: 950 spares, 0 used, every logic kind within 40 um (largest 23.8 um, AO22x1)

The cells beyond reach were repair buffers in the east column that placement repair put into tiles
that held no cell at global placement, so no cluster stood there. One cluster took the row index -1,
because the scan port buffers' centres lie just below the core.

Run spare-2
-----------

The plan was changed before the second build: a grid of 15.552 um in the partition and 19.008 um at
the top, R of 18 and 22 um from the kit's slow tables, a cluster also in every tile with free rows
and no cells yet, tile indices held to the core, and every spare input, the flip-flops' clock pins
among them, on a tie-low cell.

.. code-block:: text

   spares: 2304 cells in 108 clusters on a grid of 15.552 um, 18 in tiles without cells yet, 36 (at least 106 cells, 2 times the median tile)
   spares: 3723 cells in 179 clusters on a grid of 19.008 um, 62 in tiles without cells yet, 46 (at least 98 cells, 2 times the median tile)
   PASS spares kvsu_bank: 2304 spares, 0 used, every logic kind within 18 um (largest 16.4 um, BUFx4), counts at or above the plan
   PASS spares kvsu: 3723 spares, 0 used, every logic kind within 22 um (largest 19.9 um, BUFx4), counts at or above the plan
   NOTE utilization placed 52.1%, target 52% within 2.0 points

The top's second routing pass (the coupling bound) then failed twice on the spare layout. The sizing
chose a hold buffer of an input port, which the flow keeps from edits, and stopped (ODB-0368); the
sizing now skips every cell kept from edits, the spares among them. The sized cells' legalization
then left a net that had to cross gcells with no track left in the spine, and the incremental global
route stopped (GRT-0232). The incremental route now takes the flow's layers and adjustment and
accepts overflow for the detailed router, which cleared it: the second pass sized 252 cells and
routed clean.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release-1.3c)
     - spare-1
     - spare-2
   * - spares, partition / top
     - none
     - 950 / 1,695
     - 2,304 / 3,723
   * - largest reach of a kind, partition / top
     -
     - 23.8 / 74.5 um
     - 16.4 / 19.9 um
   * - partition utilization, placed
     - 51.3%
     -
     - 52.1%
   * - SLVT share of the unit
     - 4.0%
     -
     - 4.3%
   * - top repair cells / hold buffers (cell census)
     - 5,300 / 1,816
     -
     - 5,466 / 1,470
   * - partition hold buffers
     - 463
     -
     - 514
   * - cells sized by the top's second pass
     - 318
     - 353 (stopped)
     - 252

Not checked in these runs: sign-off, flat timing and the own checks other than the spare check and
the layout targets; those are release-1.4's. The cell census counts the spares among the logic.
