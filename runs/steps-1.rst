steps-1: the 1.25 GHz top's routed trim with steps of structure
===================================================================

The 1.25 GHz top of release 1.7 (release 1.6's layout) has its partitions' registers about 20 ps
after the top's ``clk`` registers, and the trim after routing only swaps threshold voltages. This
run adds ``flow/kvsu_1250/clock_steps.tcl`` (a root delay buffer taken out, or the trees' roots
swapped, each routed again in place, measured, and undone where the trim's cost does not fall) in
the grade's own routed hook, between two passes of the trim. It ran on 2026-12-28 with the working
tree of commit 9a72766 and the script as committed in f8245e1 (the hook and ``CLOCK_TRIM_STEPS = 8``,
``CLOCK_TRIM_STEP_GAIN = 25`` in the grade's config, no other change), from a copy of run
release-1.7's build folder with the route stage taken again from its global route
(``make GRADE=1250 RUN=steps-1 BANK_RUN=base kvsu-top``, 16:24 to 16:58 UTC).

Trials first
------------

Before the run, the script was tried in a session of its own on release 1.7's routed database of
the grade (``5_2_route.odb``, before fill):

- With an incremental global route of the changed net, on the database after fill, detailed
  routing grew from 20 violations to over 25,000 in the spine and was stopped. Without the global
  route, before fill, the net from which the partitions' first delay buffer was taken routed with
  one violation and then none, in seconds.
- Taking out the partitions' first delay buffer (behind the clock port) moved their registers
  from 407.2 / 273.1 ps (slow / fast, the trim's extraction) to 395.0 / 265.3 ps; taking out the
  second as well hung the trunk's input on the port's weak driver, and ``clk``'s registers came
  12.7 ps later at the slow corner (384.7 to 397.4 ps). The script keeps a buffer whose input is
  a port's net.
- Copies of a root's first buffer put in before it, legalized at the foot of the north channel
  with every other cell locked, left detailed routing growing to 40,221 violations; stopped. No step
  puts a buffer in.
- Swapping the roots of ``clk`` and ``axi_clk`` to RVT together moved ``clk``'s registers by
  +23.1 / +9.9 ps and ``axi_clk``'s by +8.4 / +2.5 ps, more than the root's stage delay foretold,
  and raised the trim's cost from 525 to 721; the script undid it.
- A rule of twice the width and spacing on the four lines to the partition pins, routed again,
  changed the pins' arrivals by 0.2 ps at most.

The run
-------

In both routing passes the script took out ``clk_partition_delay_1``, tried the roots' swap and
undid it. After the second pass and trim (the trim's extraction, slow / fast):

.. code-block:: text

   before the steps: clk 385.0/252.7 axi_clk 388.6/241.1 partitions 407.0/273.0
   after:            clk 384.9/252.7 axi_clk 388.5/241.1 partitions 396.6/266.0

Read on this layout with ``signoff run signoff/kvsu_1250.toml --only timing`` (its own ``--out``,
beside release 1.7's partition sign-off outputs) and the studies on those outputs:

.. code-block:: text

   SIGNOFF PARTIAL kvsu_1250: 8 passed (timing group only)
   flat timing func SS: worst setup slack 28.9 ps
   flat timing func FF: worst hold slack 3.4 ps          (release 1.7: -3.0 ps)
   flat timing shift SS: worst setup slack 907.7 ps
   flat timing shift FF: worst hold slack 8.0 ps
   partition inputs, least flat less alone: append 7.5, append descriptors 6.3, read descriptors 10.0,
     reset 5.3, scan 18.2 ps                             (release 1.7: -1.5, -2.6, 1.5, -4.1, 14.6)
   clock means, flat: SS clk 396.9 axi_clk 397.8 partitions 406.3; FF 262.3 / 247.6 / 274.0 ps
   abstract timing, scan paths better through the abstract than flat: u_bank0 12.6, u_bank2 9.0 ps

The abstract study's timing tables were made on this run (``make abstract-timing``); its script was
then given release 1.7's drop logs and sign-off report, which this run did not make, so only its
timing comparison was read, and it flagged the report as made on another layout. Flat hold rose
from -3.0 to +3.4 ps and stayed under release 1.5's +9.8 ps: its worst is an east stream output,
which flat timing times from a partition register and the top alone, which met it by 50.2 ps, from
one of its own registers with the shared clock path's credit. The clock means stayed 14.7 ps apart
at the fast corner.

Not run: the rest of sign-off, the own checks, power and drop on this layout.
