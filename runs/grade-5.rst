grade-5: the 1.25 GHz top with M8 straps every 5.76 um
=======================================================

The top of the grade rebuilt from its floorplan with two changes against run grade-4 (commit
6dc62de, in grade-4's clone, top flow 07:53 to 08:17 UTC on 2026-12-27, the partition of run
grade-4 reused). Not signed off: the flow's own final timing already missed setup.

* The M8 straps repeat every 5.76 um in place of 4.32 um, 1.152 um apart, as at 4.32 um the router
  left 164 spacing markers on M8 in run grade-4.
* The clock balance's growth figures were derived from run grade-4's sign-off means (clk 76.0 and
  53.0 ps at the slow and fast corner, axi_clk 97.3 and 70.3 ps, the partitions 48.8 and 34.3 ps).

The grid was chosen before the run. Each candidate was built by the router's grid generator from
``flow/kvsu/pdn.tcl`` with the M8 width and pitch changed, in a scratch session on the grade-4
floorplan before its grid (``2_3_floorplan_tapcell``), and solved with ``make grid-drop`` on the
instance powers of run grade-4 (305.2 mW fed at 800 points):

.. list-table::
   :header-rows: 1

   * - M8 straps
     - spacing between the nets' straps
     - VDD drop (%)
     - VSS drop (%)
   * - 1.728 um every 8.64 um
     - 2.592 um
     - 1.669
     - 1.842
   * - 1.728 um every 5.76 um
     - 1.152 um
     - 1.463
     - 1.567
   * - 1.728 um every 4.32 um (run grade-4)
     - 0.432 um
     - 1.410
     - 1.442
   * - 0.99 um every 4.32 um
     - 1.17 um
     - 1.567
     - 1.722
   * - 0.972 um every 5.4 um
     - 1.728 um
     - 1.773
     - 1.846

Straps under 1 um wide keep the router's narrow spacing of 0.5 um but carry less current, so the
wide straps at 5.76 um drop least of the grids that keep the rules.

.. code-block:: text

   clock arrivals with growth, slow / fast: partitions 419.4/279.3 clk 427.6/278.2 axi_clk 426.9/272.8, spread 8.2
   clock trim, before: clk 365.2/234.4 axi_clk 349.3/214.2 ... partitions 370.2/244.7
   clock trim, after: clk 368.5/235.5 axi_clk 371.6/222.3 ... partitions 371.5/245.6
   coupling bound: worst setup slack -140.2 ps with coupling x2 before sizing
   coupling bound: worst setup slack -140.2 ps with coupling x2 after sizing 352 cells; 15 ends could not gain
   worst slack max -47.81

The routed clock trees came out shorter than run grade-4's figures foretold: clk's registers grew
14 ps over the balance's estimate at the slow corner, not 76 ps, and axi_clk's 20 ps, not 97 ps.
The trim brought the means together at the slow corner but left axi_clk 13 ps before clk at the
fast one.

The flow's final setup miss (-47.8 ps) and the coupling bound's worst end (-226 ps with the
coupling doubled) lie on one path, from the ``s_axi_rready`` input through its three hold buffers
to ``u_axi.s_axi_rresp[1]``. The buffers stand 16 um apart, yet two of their nets were routed
297 um long on M7, and each of those two wires adds 80 ps. Twelve nets of the layout are routed
longer than three times their span plus 60 um, among them three of the AXI inputs' hold buffer
nets, which stand at the foot of the channel where the north edge's wires land; run grade-6 has
five such nets. No sizing mends such a wire.

Not run: sign-off, flat timing and the own checks.
