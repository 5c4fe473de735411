Design review
=============

The plan was checked against the requirements before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the boundaries and corners,
the clock and power plans, and the unit's own hazards. Each row below gives a fault shown with its
failing case, the fix now in the specification or the interface manual, and the test or run that
covers it. Rows DR11 to DR14 come from a second review of the plan. Every covering test is planned,
and none has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The reset synchronizer releases in either of two cycles. A unit whose counter started at
       release would run one cycle off the other units, and so would every stream and append that
       it schedules.
     - high
     - The counter holds zero and counts as unsynchronized until SYNC loads it from SYNC_VALUE.
       ARMs before that are dropped (ERR_LATE). The first accepted edge after each reset is
       specified.
     - bench runs ``reset_core`` and ``reset_both``: release at a random phase, then SYNC, east
       beats on the same cycles in every case, a transfer at the first accepted edge (planned)
   * - DR2
     - A crossbar select set at the stream start changes D + 4 cycles before the new stream's
       first beat arrives, which cuts off the last beats of the previous stream. A partition
       reused for another stream leaves a stale valid, and multicast needs a second descriptor
       that is dropped as busy.
     - high
     - The stream mask travels with every beat as ``rd_valid[3:0]``. Output k takes the
       partition whose beat carries bit k. Two partitions on one stream count in ERR_XBAR, and
       the lower number wins.
     - bench run ``streams``: a partition switching streams with no gap, multicast to two
       streams. SVA: an east valid only for a scheduled beat (planned)
   * - DR3
     - The next descriptor reaches a generator that still issues the previous stream and is
       dropped as busy, so four beats per cycle cannot be sustained and appends lose beats.
     - high
     - Each read and append generator has a one-deep next-descriptor register. A stream is busy
       only when both registers are taken.
     - bench runs ``streams`` (back-to-back streams on one partition) and ``workload``
       (``FIGURE stream_beats_per_cycle`` = 4) (planned)
   * - DR4
     - With a queue of indices, the next start cycle leaves the macro a cycle after it was due,
       so starts one cycle apart are counted late.
     - medium
     - The descriptor is fetched when its ARM arrives, and the queue holds whole descriptors.
     - bench run ``starts``: four starts in four consecutive cycles (planned)
   * - DR5
     - A one-cycle commit that yields to the sequencer finds no free macro cycle under
       back-to-back commands, yet the write response says OKAY.
     - medium
     - A commit or read-back holds a pending request in ``clk`` and takes the macro port ahead of
       command fetches, which wait in the FIFO. BVALID and RVALID wait for the access.
     - bench run ``axi``: commits and read-backs during back-to-back commands, read-back equal
       to what was written (planned)
   * - DR6
     - A non-colliding append held behind an older buffered one to the same sub-bank misses the
       7-cycle visibility (retired at t + 11 in the worked case).
     - medium
     - An append whose sub-bank is free is written at once and cancels buffered entries with the
       same beat address. A buffered entry retires in the next cycle in which its sub-bank is
       neither read nor written.
     - bench run ``collide``: collision runs up to APPEND_DEPTH and one more, overflow counted,
       ``FIGURE append_visible_cycles``. SVA on visibility (planned)
   * - DR7
     - With ``rst_n`` alone low, the AXI slave accepts a commit or a counter clear that the
       ``clk`` side drops or never acknowledges. A one-cycle pulse from ``clk`` is missed by
       ``axi_clk``.
     - medium
     - Ready outputs are low while the ``clk`` logic is in reset. Signals from ``clk`` to
       ``axi_clk`` are levels or toggles held two ``clk`` cycles. The counters count in ``clk``.
     - bench runs ``reset_core`` and ``reset_axi``: each reset alone in mid-traffic, at its
       minimum length, in each cycle of a transfer between the clocks (planned)
   * - DR8
     - The counter wraps after 3.82 s. A magnitude compare calls a start just after the wrap
       late, and an equality-only compare lets a late command block the queue for 3.8 s.
     - medium
     - A start has passed when (C - S) mod 2^32 is below 2^31. The minimum lead LEAD_MIN = 7 is
       stated.
     - bench run ``starts``: SYNC near 2^32 - 1, starts across the wrap, a late ARM counted and
       dropped (planned)
   * - DR9
     - The top carries all 34 macros' current through M9, and the macro rows exceed 2 W/mm2, so
       1.5% at the top fails while the partition needs only about 0.2% of a 1.0% share.
     - medium
     - The static drop is split 0.5% in the partition and 2.0% at the top. The bump sites are
       pad-wide feed areas, and the M8 and M9 mesh is sized for the macro rows.
     - sign-off IR check at both levels, fed at the bump sites of the integration notes
       (planned)
   * - DR10
     - A 220 um partition and a 12 um channel put the east partitions 0.016 um off the M3 and M5
       tracks.
     - low
     - Partition origins lie on a 1.728 um grid in x and a two-row grid in y. The channel is a
       whole number of grid steps.
     - floorplan check script (planned)
   * - DR11
     - Two streams with the same start, ARMs out of start order, or a SYNC that loads the counter
       beyond the queue head's start leave a head that never matches, which blocks the
       sequencer.
     - high
     - The queue takes a start only if it is strictly later than the last accepted one, and drops
       it otherwise (ERR_LATE). SYNC empties the queue (ERR_FLUSH).
     - bench run ``starts``: equal starts, ARMs out of order and a SYNC past the head's start,
       each followed by streams that start on time (planned)
   * - DR12
     - An asynchronous reset assertion that reaches synchronous logic mid-cycle can tear an SRAM
       write between its address and its enable.
     - high
     - The synchronizer output passes through plain registers before it resets any logic, so the
       assertion reaches the logic on a clock edge. The minimum reset length covers the extra
       cycles.
     - bench runs ``reset_core`` and ``reset_both``: ``rst_n`` falling at random points of a
       cycle during append writes, every other beat keeping its content (planned)
   * - DR13
     - A core reset alone leaves an accepted AXI access without a response, and the bus hangs.
     - high
     - The ready outputs go low before the ``clk`` logic enters reset. An accepted access that
       is not finished is answered with SLVERR, and a read returns zero.
     - bench run ``reset_core``: ``rst_n`` in each cycle of a commit, a read-back and a counter
       access. SVA: exactly one response for each accepted access (planned)
   * - DR14
     - A stream dispatched while its generator still has beats of the previous stream starts late
       without an error.
     - medium
     - Such a stream is dropped and counted in ERR_BUSY, for read and append generators alike. A
       stream whose first beat directly follows the previous stream's last beat is accepted.
     - bench run ``streams``: overlapping and gapless successions of read and of append streams
       (planned)
   * - L1
     - Shift mode could read or write the macros.
     - low
     - The SRAM wrappers hold chip enable low while ``scan_en`` is high. Both resets are applied
       after shift.
     - sign-off scan shift simulation through every chain (planned)
   * - L2
     - A gated east port register keeps its last beat after the stream ends.
     - low
     - The east port registers load zero in the first cycle without a beat.
     - SVA in every bench run: stream data zero whenever its valid is low (planned)
   * - L3
     - Logic after an AXI output register cannot fit the 890 ps output budget.
     - low
     - Every AXI output comes straight from an ``axi_clk`` register.
     - sign-off timing of the port budgets (planned)
   * - L4
     - Unbalanced ``clk`` and ``axi_clk`` trees give hold failures on the transfers between them.
     - low
     - The two trees are balanced at the registers that exchange data.
     - sign-off hold timing at the fast corner (planned)
   * - L5
     - The cell estimates leave out the hold buffers at the SRAM inputs and on the shift paths.
     - low
     - None needed. The cell limits allow twice the estimate at each level.
     - sign-off cell count (planned)
