mend-1: the response valids in AXI reset, the queue after a long idle gap, shift-mode endpoints
==============================================================================================

Three faults of release 1.5, each shown by a test that fails on the release's RTL and passes on the
mended RTL. The release's RTL was a checkout of commit df2bba1 with only the new bench files, the
bench's design descriptions and the reference model copied in; the mended RTL is commit 691f8ad's.
Run on 2026-12-27 between 20:20 and 21:50 UTC.

BVALID and RVALID in AXI reset
------------------------------

The slave cleared both valids through the AXI logic reset, two plain registers behind the
synchronizer, so with responses held they stayed high for two ``axi_clk`` edges after ``axi_rst_n``
fell. Property ``a_response_reset`` (on in every run) and the test ``reset_response`` (chained ahead of
``reset_axi``) find it. ``signoff run signoff/kvsu.toml --only design,bench`` on the release's RTL:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 63 s
         fail run/test=reset_response,reset_axi: %Error: kvsu_tb_assertions.sv:150: Assertion failed in
           kvsu_tb.checks.a_response_reset: bvalid 1, rvalid 1 after an axi_clk edge at which axi_rst_n was low
         fail run/test=reset_both: ... bvalid 1, rvalid 0 after an axi_clk edge at which axi_rst_n was low
         fail run/test=reset_sweep: ... bvalid 1, rvalid 0 after an axi_clk edge at which axi_rst_n was low

The valids are now cleared from the synchronizer output at the next edge. On the mended RTL the
bench passes 16 of 16 items at both grades, and in run release-1.6 coverage and mutants pass at
every level of both grades (the top's survivor 92 as before, which the project's proof covers). The
mutant proof and the clear spacing proof pass
with the slave's new input left free.

The queue after an idle gap of 2^31 cycles
------------------------------------------

The queue compared each new start with the last accepted one modulo 2^32 until a SYNC, so once that
start lay 2^31 cycles or more in the past every ARM was dropped as late. The queue bench
(``make ci-queue-age``), which drives the queue alone and carries its counter over idle gaps in one
step, on the release's RTL:

.. code-block:: text

   ERROR: kvsu_desc_queue_tb.sv:88: case a, counter 2147484864: late 1, full 0, flushed 0 where 0, 0, 0 were expected
   case b passed
   case c passed
   ERROR: ... case e, gap 2147483648, counter 4294967074: late 1, full 0, flushed 0 where 0, 0, 0 were expected
   case e, gap 4294967295 passed
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - case
     - release 1.5
     - mended
   * - a, gap 2^31, start 2,147,484,959
     - dropped as late
     - accepted, started at its start
   * - b, gap 2,147,482,000
     - accepted
     - accepted
   * - c, order rule while the first start is queued, across the wrap
     - passed
     - passed
   * - d, a start 2^31 + 5 after a started one
     - dropped as late
     - accepted at a lead below 2^31
   * - e, gaps of 2^31 - 1, 2^31 and 2^31 + 1
     - dropped as late
     - accepted
   * - e, gaps of 2^32 - 1 and 2^32 + 7
     - accepted
     - accepted

A copy of the mended queue without the order rule fails case c, so the bench still sees that rule.

Shift-mode endpoints in CI
--------------------------

``make ci-flow`` now searches the shift constraints for unconstrained endpoints too, and finds none
on the globally placed partition. ``make case-constraints-shift`` holds the scan enable at 1 in a
copy of those constraints, and the search then fails:

.. code-block:: text

   FAIL .../cases/shift.sdc: 5446 unconstrained endpoints
   PASS case-constraints-shift: the constraint check failed as it should

Not run on the release's RTL: the layout and sign-off, which run release-1.6 makes on the mended RTL.
The sequencer over 2^31 + 2,000 real cycles was not simulated; the queue bench stands in for it.
