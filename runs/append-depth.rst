Append buffer depth
===================

APPEND_DEPTH was set after the first synthesis of the partition, to the value in its accepted range
of 4 to 7 that comes nearest the planned 24,000 cells a partition. Every depth gives about half the
plan, so the deepest was taken. No logic was added to reach a size.

.. list-table::
   :header-rows: 1

   * - depth
     - cells, trial synthesis of the partition alone
     - flip-flops
     - cells, the flow's synthesis
   * - 4
     - 10,651
     - 4,056
     -
   * - 6
     - 12,408
     - 4,601
     - 12,308 (run bank-1)
   * - 7
     - 12,735
     - 4,875
     - 12,747 (run bank-2)

The trial synthesis ran at the slow corner with zero port delays, no SRAM derate and no hold
timing; its counts include the eight macros and the clock gates. The register count is set by the
256-bit write-data and read-data registers beside each sub-bank (2,048 flip-flops), the buffer
entries (266 bits each, a beat and its address) and the input and output registers, which the interface's cycle plan
requires. The top's own logic gave 16,044 cells in its trial synthesis, against an estimate of
16,000.
