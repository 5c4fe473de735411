Design review
=============

The plan was checked against the requirements before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the boundaries and corners,
the clock and power plans, and the unit's own hazards. Each row below gives a fault shown with its
failing case, the fix now in the specification or the interface manual, and what covers it. Rows
DR11 to DR14 come from a second review of the plan.

A test named below is a run of the top-level testbench ``kvsu_tb``, which compares the unit with the
reference model in every cycle, or a property of ``kvsu_tb_assertions``, which holds in every run.
At the RTL freeze all ten runs (``workload``, ``collide``, ``streams``, ``starts``, ``axi``,
``reset_core``, ``reset_axi``, ``reset_both`` and ``random`` with seeds 1 and 2) pass on the RTL in
the simulator. The partition's sign-off run bank-5 passed the bench and the mutant check, and the
bench on the partition's netlists. The top's sign-off run top-6 passed the bench, the simulation
of the top's netlists, power and IR drop, on the frozen RTL. Rows below that say a check of the
top has no passing run were written before top-6, and top-6 now stands for them. A row covered by
a check says whether a run of that check on record has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 36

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
     - Run ``starts`` drops an ARM sent before the first SYNC and counts it in ERR_LATE. Runs
       ``reset_core`` and ``reset_both`` release ``rst_n`` four times each, a quarter or three
       quarters of a ``clk`` cycle after an edge and on both phases of ``axi_clk``. A SYNC at the
       7th ``clk`` edge and an AXI read at the 7th ``axi_clk`` edge after release must be taken
       there, and the streams that follow must arrive on their counter cycles. A synchronizer that
       resolves a cycle late is not simulated, so a release in the later of the two cycles is not
       covered.
   * - DR2
     - A crossbar select set at the stream start changes D + 4 cycles before the new stream's
       first beat arrives, which cuts off the last beats of the previous stream. A partition
       reused for another stream leaves a stale valid, and multicast needs a second descriptor
       that is dropped as busy.
     - high
     - The stream mask travels with every beat as ``rd_valid[3:0]``. Output k takes the
       partition whose beat carries bit k. Two partitions on one stream count in ERR_XBAR, and
       the lower number wins.
     - Run ``streams`` switches partition 1 from stream 1 to stream 2 with no gap, multicasts a
       stream of partition 2 to streams 0 and 3, and lets partitions 2 and 3 clash on stream 3,
       where partition 2 wins and ERR_XBAR counts each cycle. Property ``a_valid_scheduled``
       allows an east valid only for a beat that the model scheduled five cycles before.
   * - DR3
     - The next descriptor reaches a generator that still issues the previous stream and is
       dropped as busy, so four beats per cycle cannot be sustained and appends lose beats.
     - high
     - Each read and append generator has a one-deep next-descriptor register. A stream is busy
       only when both registers are taken.
     - Run ``streams`` sends a gapless pair of read streams on partition 0 and four chained read
       streams on partition 1, each following stream held in the next-descriptor register. Run
       ``workload`` runs four read streams of 2,000 beats while appends arrive at one beat per
       cycle, and gives ``FIGURE stream_beats_per_cycle`` 4.000. No directed test loads the append
       generator's next-descriptor register while the previous append stream still takes beats.
   * - DR4
     - With a queue of indices, the next start cycle leaves the macro a cycle after it was due,
       so starts one cycle apart are counted late.
     - medium
     - The descriptor is fetched when its ARM arrives, and the queue holds whole descriptors.
     - Run ``starts`` starts four streams in four consecutive cycles. Run ``axi`` starts 24
       streams in consecutive cycles, armed in consecutive cycles with a lead of 12.
   * - DR5
     - A one-cycle commit that yields to the sequencer finds no free macro cycle under
       back-to-back commands, yet the write response says OKAY.
     - medium
     - A commit or read-back holds a pending request in ``clk`` and takes the macro port ahead of
       command fetches, which wait in the FIFO. BVALID and RVALID wait for the access.
     - Run ``axi`` makes one commit and one read-back while ARMs arrive in 24 consecutive cycles.
       Every stream starts on time, the read-back equals the stored descriptor, and the committed
       descriptor reads back afterwards. Run ``starts`` makes five commits during 80 ARMs in
       consecutive cycles, which fill the command FIFO. Every access is checked for its response
       edge, 3 ``axi_clk`` edges after the handshake for a commit and 4 for a read-back.
   * - DR6
     - A non-colliding append held behind an older buffered one to the same sub-bank misses the
       7-cycle visibility (retired at t + 11 in the worked case).
     - medium
     - An append whose sub-bank is free is written at once and cancels buffered entries with the
       same beat address. A buffered entry retires in the next cycle in which its sub-bank is
       neither read nor written.
     - Run ``collide`` buffers 7 appends in one sub-bank and drops the 8th while an entry retires
       (ERR_OVF), reads buffered beats and gets the old content, retires entries of two sub-banks
       in one cycle, and lets 3 direct appends cancel 3 buffered ones to the same addresses. Every
       case is read back once the buffers have drained. Property ``a_append_visible`` checks that a
       read scheduled five cycles after a direct append returns it, and ``a_overflow_count`` checks
       every ERR_OVF read. ``FIGURE append_visible_cycles`` (5) comes from run ``workload``, with
       the buffer empty. The cycle in which a direct append passes buffered entries of its own
       sub-bank is not checked, only the content left afterwards.
   * - DR7
     - With ``rst_n`` alone low, the AXI slave accepts a commit or a counter clear that the
       ``clk`` side drops or never acknowledges. A one-cycle pulse from ``clk`` is missed by
       ``axi_clk``.
     - medium
     - Ready outputs are low while the ``clk`` logic is in reset. Signals from ``clk`` to
       ``axi_clk`` are levels or toggles held two ``clk`` cycles. The counters count in ``clk``.
     - Run ``reset_core`` holds ``rst_n`` alone low for its minimum of 8 cycles, four times
       during a read and an append stream, falling at four ``clk`` phases of the ``axi_clk`` cycle
       while a commit and a read-back are in flight. Both are answered SLVERR before the slave
       accepts again, the AXI registers keep their values and the error counters are clear. Run
       ``reset_axi`` holds ``axi_rst_n`` alone low for 8 ``axi_clk`` cycles, four times, cutting a
       commit, while streams, appends and counters go on. Not covered are the ready outputs during
       a reset (the comparison with the model pauses from the fall until six ``axi_clk`` edges
       after release), a reset in every cycle of a transfer between the clocks and a counter clear
       cut by a reset. A random start state was given only to the partition's netlists, in the
       netlist simulation of run bank-5.
   * - DR8
     - The counter wraps after 3.82 s. A magnitude compare calls a start just after the wrap
       late, and an equality-only compare lets a late command block the queue for 3.8 s.
     - medium
     - A start has passed when (C - S) mod 2^32 is below 2^31. The minimum lead LEAD_MIN = 7 is
       stated.
     - Run ``starts`` loads the counter with 2^32 - 128 and starts streams at 2^32 - 16,
       2^32 - 2, 2^32 - 1 and 3, all on time. An ARM whose start has passed, sent just after the
       wrap, is counted in ERR_LATE. The same run accepts a lead of LEAD_MIN and drops a lead of
       LEAD_MIN - 1. No stream follows the late ARM, so a queue blocked by it would not be seen.
   * - DR9
     - The top carries all 34 macros' current through M9, and the macro rows exceed 2 W/mm2, so
       1.5% at the top fails while the partition needs only about 0.2% of a 1.0% share.
     - medium
     - The static drop is split 0.5% in the partition and 2.0% at the top. The bump sites are
       pad-wide feed areas, and the M8 and M9 mesh is sized for the macro rows.
     - The sign-off IR check at both levels, fed at the bump sites of the integration notes, and
       the project's check of the two drops added (``make check-ir``). The partition's check passed
       in run bank-5 with 0.40% against its 0.5%. The top's check has not passed, because run top-4
       could not compute the drop with its power run failing on the bench, and the check of the
       sum has no run on record.
   * - DR10
     - A 220 um partition and a 12 um channel put the east partitions 0.016 um off the M3 and M5
       tracks.
     - low
     - Partition origins lie on a 1.728 um grid in x and a two-row grid in y. The channel is a
       whole number of grid steps.
     - The floorplan check on each level's placed design and the layout target check (``make
       check-layout``) hold the partition origins to the grid. No run of either is on record. The
       routed top of run top-4 has its origins on the grid and passes the routing and DRC checks.
   * - DR11
     - Two streams with the same start, ARMs out of start order, or a SYNC that loads the counter
       beyond the queue head's start leave a head that never matches, which blocks the
       sequencer.
     - high
     - The queue takes a start only if it is strictly later than the last accepted one, and drops
       it otherwise (ERR_LATE). SYNC empties the queue (ERR_FLUSH).
     - Run ``starts`` drops an ARM whose start lies 10 cycles before the last accepted one and an
       ARM with an equal start (ERR_LATE), and the stream after them starts on time. It then
       queues 8 starts, drops a 9th at the full queue (ERR_FULL) and sends a SYNC that loads the
       counter past them. The head that matched in the cycle before the load is dispatched, the
       rest are dropped (ERR_FLUSH), and a stream armed just before the SYNC starts on time
       against the new counter.
   * - DR12
     - An asynchronous reset assertion that reaches synchronous logic mid-cycle can tear an SRAM
       write between its address and its enable.
     - high
     - The synchronizer output passes through plain registers before it resets any logic, so the
       assertion reaches the logic on a clock edge. The minimum reset length covers the extra
       cycles.
     - Runs ``reset_core`` and ``reset_both`` let ``rst_n`` fall a quarter or three quarters of a
       ``clk`` cycle after an edge, during an append stream to beats 512 onward of one partition.
       Afterwards beats 0 to 59 and 64 to 103 of two other partitions are read back, and those of
       the appended partition in the next round, except after the last. A write torn inside the
       appended region would not be seen, and the RTL simulation cannot tear a write, so the fix
       rests on the design alone.
   * - DR13
     - A core reset alone leaves an accepted AXI access without a response, and the bus hangs.
     - high
     - The ready outputs go low before the ``clk`` logic enters reset. An accepted access that
       is not finished is answered with SLVERR, and a read returns zero.
     - Run ``reset_core`` lets ``rst_n`` fall at four points while a commit and a read-back are in
       flight, and both are answered SLVERR, the read with zero data, before the slave accepts
       again. A counter access cut by the reset is not tested, and no property counts responses.
       Properties ``a_bvalid_hold`` and ``a_rvalid_hold`` hold each response until its handshake,
       the bench fails an access that is never answered, and outside the reset windows the
       comparison with the model fails a response that the model does not give.
   * - DR14
     - A stream dispatched while its generator still has beats of the previous stream starts late
       without an error.
     - medium
     - Such a stream is dropped and counted in ERR_BUSY, for read and append generators alike. A
       stream whose first beat directly follows the previous stream's last beat is accepted.
     - Run ``streams`` drops an overlapping read stream on partition 0 after a gapless pair, runs
       four gapless read streams on partition 1, and drops an append stream on partition 3 while
       the previous one still waits for beats (ERR_BUSY), accepting a later one. A gapless
       succession of append streams is not tested.
   * - L1
     - Shift mode could read or write the macros.
     - low
     - The SRAM wrappers hold chip enable low while ``scan_en`` is high. Both resets are applied
       after shift.
     - The project's scan shift check (``make check-scan``) shifts a pattern through every chain
       of each level, the top's 40 through the partitions, and fails when a macro's chip enable is
       high during shift, as its bad case shows. No run of it is on record. The resets after shift
       are a rule of the interface manual and are not tested.
   * - L2
     - A gated east port register keeps its last beat after the stream ends.
     - low
     - The east port registers load zero in the first cycle without a beat.
     - Property ``a_idle_zero``, and the bench's own comparison in every cycle except the four
       edges after ``rst_n`` falls.
   * - L3
     - Logic after an AXI output register cannot fit the 890 ps output budget.
     - low
     - Every AXI output comes straight from an ``axi_clk`` register.
     - The sign-off slack check with the 890 ps AXI budgets in the top's constraints. It passed in
       run top-4.
   * - L4
     - Unbalanced ``clk`` and ``axi_clk`` trees give hold failures on the transfers between them.
     - low
     - The two trees are balanced at the registers that exchange data.
     - The sign-off slack and clock checks at the fast corner. Both passed in run top-4, with
       7.6 ps of hold slack in every mode and corner, and flat timing across both levels met hold
       with 6.3 ps there.
   * - L5
     - The cell estimates leave out the hold buffers at the SRAM inputs and on the shift paths.
     - low
     - None needed. The cell limits allow twice the estimate at each level.
     - The sign-off size check on the synthesized netlist. It passed for the partition in run
       bank-5, where every check that applies passed. Run top-4 does not list it among its failed
       checks, but its record does not name it either. Synthesis gives 12,739 cells in the
       partition, about half of the estimate, and 16,022 in the top, about equal to it. The routed
       counts with the hold buffers are 20,925 (run bank-5) and 32,864 (run top-4).
