bank-3: first routed partition
==============================

The partition was sized again for 52% utilization as the sign-off placement check counts it, and
taken through the clock tree, routing, fill and GDS. The core grew from 106.92 to 135.0 um in
height, and the placed design came out at 51.7%.

Clock tree
----------

The first tree missed by 90 ps in setup and 86 ps in hold, and hold repair stopped at its limit
of 3,722 buffers.

.. code-block:: text

   scan_en -> g_subbank[1].u_subbank.u_write_gate.u_icg/SE     -89.7  (clock gate clocked at 115 ps, registers at 315 ps)
   data_in[125] -> g_subbank[0].u_subbank.u_low.u_macro/wd_in  -64.2  (sram clocked 98 ps after the flop, 50 ps hold)
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3722 buffers

Cause. An sram hung on a register leaf loads it like 40 flops, so it was clocked about 100 ps
late, and its inputs need 50 ps of hold. A clock gate drives a few hundred registers, so it sits
some 200 ps up the tree, while its test enable comes with the scan port's budget and its setup is
about 68 ps. Placement repair had built the scan enable as chains of up to 12 buffers.

Fix. Each sram gets a buffer of its own on the net that clocks the nearest register's leaf cell.
Each clock gate is copied for every group of at most 8 nearby registers before the tree is built,
which brought it to about 90 ps before its registers. The scan enable is built anew as trees of
clusters, one for the clock gates and one for the rest.

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
   * - first tree
     - -89.7 ps
     - -85.7 ps
   * - sram buffers
     - -90.7 ps
     - -29.2 ps
   * - gate copies of 8 registers
     - -41.5 ps
     - 6.2 ps
   * - own tree for the gates' enable
     - -4.9 ps
     - 5.6 ps
   * - global route
     - -1.3 ps
     -
   * - routed, extracted
     - 12.5 ps
     - 3.2 ps

Routing
-------

The router left three M4 spacing faults between the sram pairs, whose macros stood 0.02 um
apart: the sram is no whole number of sites wide and rounding closed the gap. The right sram of
each pair now keeps 0.216 um from the next pair, and the route is clean. Global route ends with
31 gcell edges over the adjusted capacity, all with free tracks.

First sign-off run
------------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], ...
   ERROR bench        the bench does not build: ... Cannot find file containing module: 'fakeram_256x64'
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.013971 hold_slack_ns=0.003262 utilisation_pct=53.41

The scan stitch had taken the scan outputs' port buffers away with the ties, and the bench around
the partition holds the top's descriptor sram, which the configuration did not name. Each scan
output now gets a buffer when it is stitched, and the configuration names the macro's model. The
results are in bank-4.
