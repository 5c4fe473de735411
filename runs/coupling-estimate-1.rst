coupling-estimate-1: the router's coupling-aware repair before routing
======================================================================

A first attempt at holding the coupling bound before routing at the 1.25 GHz grade: the router's
timing and repairs counted, from placement on, the late edges that switching neighbours give each
net, at the bound's factor of 2, with every other term of the router's sign-off aim neutral. The
top of run grade-1 was built again with it (run aim1 of the same clone, on the
partition of run grade-1); the setting lived in the router's hook for the run alone and was not
committed.

.. list-table::
   :header-rows: 1

   * - figure
     - run grade-1
     - this run
   * - hold buffers put in at global route
     - 973
     - 1,295
   * - routed setup, the flow's extraction, plain
     - +49.9 ps (final)
     - -74.4 ps (first route)
   * - coupling bound before the second pass, the flow's extraction
     - -92.6 ps
     - -312.5 ps
   * - coupling bound after sizing on the second pass
     - +29.7 ps
     - -223.7 ps

.. code-block:: text

   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 122535 tracks.
   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 214% near (220.0, 179.0) um.
   [INFO DRT-0199]   Number of violations = 11296.

The repairs cut long nets with buffers and sized drivers up against the coupling they foresaw, and
padded more hold, since the same model hastens early edges. The global route then asked for twice
the tracks near the crossbar, the detailed router's violations rose from one pass to the next, and
the bound came out far worse. The run was stopped during its second routing pass. The attempt was
dropped; the grade holds the bound by spacing before routing instead (specification, Speed grades;
run grade-2).
