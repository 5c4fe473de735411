bank-2: partition with scan budgets
===================================

The partition was run again on the RTL with ``APPEND_DEPTH`` 7, with its scan pins mid-edge, the
scan ports at 550 ps in and 600 ps out, and synthesis aimed at 94% of the period. Its worst path
is now the scan-enable tree, which has 312 ps from the pin to about 4,900 scan flops. Synthesis gave
12,747 cells, 4,875 of them registers, and estimated 56 ps to spare.

.. code-block:: text

   worst slack max 21.5
   tns max 0.0
   worst slack min 3.5
   g_subbank[0].u_subbank.read_data[135]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)  795.4  773.9   21.5 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - bank-1
     - bank-2
   * - worst setup slack
     - 48.6 ps
     - 21.5 ps
   * - placed standard cells
     - 13,928
     - 15,536
   * - SLVT share
     - 3%
     - 10%
   * - scan chains
     - 8 x 573
     - 8 x 609

The slack fell because the scan-enable path now counts from 550 ps; the data paths keep about
50 ps. The equivalence check of the globally placed netlist against the RTL passed. Clock tree,
routing, DRC and extracted timing were not run, and the abstract's timing rests on ideal clocks and
estimated wires.
