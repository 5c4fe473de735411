Design review
=============

The plan was checked against the requirements before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the boundaries and corners,
the clock and power plans, and the unit's own hazards. Each row below gives a fault shown with its
failing case, the fix now in the specification or the interface manual, and what covers it. Rows
DR11 to DR14 come from a second review of the plan, C1 to C6 from the review of the changed
clock plan of release 1.1, which worked its cases on the layouts of run e10, E1 to E7 from the
review of the plan of ECO 1 (release 1.2), which worked its cases on the patched RTL in a bench of
its own and on a copy of the ECO's first layout, and P1 to P12 from the review of the plans of
release 1.3 (repair buffers at the top, the partition's input budget and the offset between the
clocks), which worked its cases by hand from the plans, the documents and the flow's scripts.
Row E8 records the proof that ECO 1's single register rests on. Row E9 records a fault of the flow
against the bus routing plan, found by reading the coupling bound's worst path after release 1.3's
first build (run release-1.3), and row E10 a fault of the budgets manual, found by reading it
against the partition's constraints after the release run. Rows S1 to S11 come from the review of
the plans of release 1.4 (spare cells at both levels and ECO 2 as a metal-only change), which worked
its cases from the requirements and the plans on release 1.3's routed layouts, its sign-off
reports and the kit's slow tables. Rows E11 and E12 record faults of ECO 2's flow that the sign-off
of its first release build found (run release-1.4), read from that build's layout and reports. Rows
G1 to G11 come from the review of the plan of the 1.25 GHz grade (release 1.5), which worked its
cases from the requirements, the plan and the grade's limits and constraints, by hand and with the
kit's slow tables.

A test named below is a run of the top-level testbench ``kvsu_tb``, which compares the unit with the
reference model in every cycle, or a property of ``kvsu_tb_assertions``, which holds in every run.
At the RTL freeze all ten runs (``workload``, ``collide``, ``streams``, ``starts``, ``axi``,
``reset_core``, ``reset_axi``, ``reset_both`` and ``random`` with seeds 1 and 2) pass on the RTL in
the simulator. The bench has since gained an eleventh run, ``reset_sweep``, and at commit 3a09be2
all eleven pass on the RTL in the simulator and in Verilator, as do the function checks of both
levels (bench, coverage and mutants, with the sign-off draw and with seed 2). Two benches stand
beside it. ``kvsu_bank_reset_tb`` drives a lone partition through resets in the middle of a read
stream, and the proof in ``tb/formal`` decides one mutant of the AXI slave. Both run in CI
(``ci-bank-reset`` and ``ci-mutant-proof``).
The closing run clean-3, one ``make signoff`` from a clean checkout with this bench, passed every
sign-off check at both levels, the bench and its simulation on the netlists among them, as well as
flat timing and the project's own checks. The closing run clean-4 of release 1.1 passed them again,
but for the top's crossing check, which failed on a fault of its sign-off configuration that was
mended after it. A row covered by a check says which run of that check on record has passed.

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
       ``reset_core``, ``reset_axi`` and ``reset_both`` release their resets eight times each, at
       four phases of ``axi_clk``. In four of the eight the bench holds the pin low for one more
       cycle of its own clock than the release it counts from. The logic behind the synchronizer
       then sees exactly what a synchronizer that resolves one cycle late gives it, on the RTL and
       on netlists alike. Both ways, an ARM at the 5th ``clk`` edge after the pin rises is ignored,
       a SYNC at the 7th edge after the counted release and an AXI read at the 7th ``axi_clk`` edge
       are taken there, and every beat of the read-back streams after the SYNC is expected on its
       counter cycle, so the east beats land on the same cycles after SYNC either way. A copy of
       the reset control with one more synchronizer stage passes the four prompt releases of run
       ``reset_core`` and fails at the first late one. A synchronizer output that goes metastable
       and settles is not simulated.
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
       cycle, and gives ``FIGURE stream_beats_per_cycle`` 4.000. In each of the 42 append-buffer
       cases of run ``collide`` (see DR6), three or four append streams follow one another with no
       gap, and the descriptor of each following stream reaches the partition at the edge at which
       the stream ahead of it takes its last beat, so the append generator's next-descriptor
       register is loaded while that stream is still taking beats.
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
       the buffer empty. The same run makes every ordered pair of the seven entries the two oldest
       of one sub-bank, holds them for a cycle and lets them retire, then reads every touched beat
       back (42 cases). Each case first cancels entries with direct appends and stores them again,
       and each of these 126 refills meets a read of the beat that the direct append wrote in the
       cycle before, while older entries of that sub-bank wait. The model and ``a_append_visible``
       therefore check the cycle in which a direct append passes buffered entries of its own
       sub-bank.
   * - DR7
     - With ``rst_n`` alone low, the AXI slave accepts a commit or a counter clear that the
       ``clk`` side drops or never acknowledges. A one-cycle pulse from ``clk`` is missed by
       ``axi_clk``.
     - medium
     - Ready outputs are low while the ``clk`` logic is in reset. Signals from ``clk`` to
       ``axi_clk`` are levels or toggles held two ``clk`` cycles. The counters count in ``clk``.
     - Run ``reset_core`` holds ``rst_n`` alone low for its minimum of 8 cycles, eight times
       during a read and an append stream, falling at four ``clk`` phases of the ``axi_clk`` cycle
       and just before a ``clk`` edge, while a commit and a read-back are in flight. Both are
       answered SLVERR before the slave accepts again, the AXI registers keep their values and the
       error counters are clear. Run ``reset_axi`` holds ``axi_rst_n`` alone low for 8 ``axi_clk``
       cycles, eight times, cutting a commit, while streams, appends and counters go on. Run
       ``reset_both`` holds both, ``rst_n`` for its own minimum in four of the eight. While a reset
       holds the slave, every run checks the ready outputs low from the 2nd ``axi_clk`` edge after
       ``rst_n`` falls and from the 3rd after ``axi_rst_n`` falls (the 4th for a fall just before
       an edge), and the comparison with the model resumes six ``axi_clk`` edges after release.
       Property ``a_response_reset`` checks in every run that ``s_axi_bvalid`` and ``s_axi_rvalid``
       are low after every ``axi_clk`` edge at which ``axi_rst_n`` is low. Run ``reset_response``,
       chained ahead of ``reset_axi`` in one bench run, as the bench takes at most 12 runs, holds a
       write and a read response with BREADY and RREADY low through eight AXI resets; the RTL of
       release 1.5, whose valids fell at the 3rd edge, fails it.
       Run ``reset_sweep`` lets one reset of minimum length fall every half ``clk`` cycle during a
       commit, a read-back, a counter clear and a counter read, from the earliest fall that still
       lets the handshake happen until past the response, 66 cuts by ``rst_n`` and 102 by
       ``axi_rst_n``. Under ``rst_n`` each access is answered, SLVERR with zero data when the reset
       falls early in it and OKAY with its whole effect when it falls late. Under ``axi_rst_n`` it
       is answered or left open, a cut commit leaves the old or the new descriptor, and a cut clear
       leaves the counter cleared or kept, both of which the run shows. The same run applies both
       resets at their minimum from power on. Its start state was random in Verilator with eight
       seeds and in the simulator with four two-state seeds, and X in the simulator's four states,
       and all passed. The sign-off netlist simulation passed all eleven runs on the top's
       synthesized and routed netlists from three random starts and from all ones, on the bench of
       commit a5d4261, and the partition's five runs on its netlists on the bench of commit
       274d992.
   * - DR8
     - The counter wraps after 3.82 s. A magnitude compare calls a start just after the wrap
       late, and an equality-only compare lets a late command block the queue for 3.8 s.
     - medium
     - A start has passed when (C - S) mod 2^32 is below 2^31. The minimum lead LEAD_MIN = 7 is
       stated.
     - Run ``starts`` loads the counter with 2^32 - 128 and starts streams at 2^32 - 16,
       2^32 - 2, 2^32 - 1 and 3, all on time. An ARM whose start has passed, sent just after the
       wrap, is counted in ERR_LATE. The same run accepts a lead of LEAD_MIN and drops a lead of
       LEAD_MIN - 1. A read stream whose beats run from 2^32 - 6 to 1 and an append stream whose
       beats enter from 2^32 - 3 to 2 cross the wrap, and the appended beats are read back. A
       stream armed after the late ARM starts on time, so a queue blocked by it would be seen.
   * - DR9
     - The top carries all 34 macros' current through M9, and the macro rows exceed 2 W/mm2, so
       1.5% at the top fails while the partition needs only about 0.2% of a 1.0% share.
     - medium
     - The static drop is split 0.5% in the partition and 2.0% at the top. The bump sites are
       pad-wide feed areas, and the M8 and M9 mesh is sized for the macro rows.
     - The sign-off IR check at both levels, fed at the bump sites of the integration notes, and
       the project's check of the two drops added (``make check-ir``). In run clean-3 the partition
       drops 0.42% against its 0.5%, the top 1.83% against its 2.0%, and the sum is 2.03% on VDD and
       2.20% on VSS against 2.5%. The drops rest on estimated macro powers.
   * - DR10
     - A 220 um partition and a 12 um channel put the east partitions 0.016 um off the M3 and M5
       tracks.
     - low
     - Partition origins lie on a 1.728 um grid in x and a two-row grid in y. The channel is a
       whole number of grid steps.
     - The floorplan check on each level's placed design and the layout target check (``make
       check-layout``) hold the partition origins to the grid. The floorplan check passes in CI on the
       placed partition, and the layout check in run clean-3, whose top also passes the routing and
       DRC checks. Every partition pin lies on the top's tracks in all four placements (abstract
       study, run clean-3).
   * - DR11
     - Two streams with the same start, ARMs out of start order, or a SYNC that loads the counter
       beyond the queue head's start leave a head that never matches, which blocks the
       sequencer.
     - high
     - While the last accepted stream is queued, the queue takes a start only if it is strictly
       later than that one's, and drops it otherwise (ERR_LATE). Once that stream has started, the
       lead rule alone keeps a new start after it, so no idle time blocks the queue. SYNC empties
       the queue (ERR_FLUSH).
     - The queue bench (``make ci-queue-age``) drives the queue alone over idle gaps of 2^31 - 1 to
       2^32 + 7 cycles after a started stream and accepts the next start after each. Run
       ``starts`` drops an ARM whose start lies 10 cycles before the last accepted one and an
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
     - This is a timing case, because the RTL simulation cannot tear a write. The top's
       constraints bound both reset pins with ``set_max_delay -ignore_clock_latency 888.9 -from
       [get_ports {rst_n axi_rst_n}]`` and ``set_false_path -hold`` from them (1000 ps in
       ``shift``). In the top's sign-off run top-6, the crossings check finds four asynchronous
       crossings from the reset pins, all into the flip-flops of the two synchronizers, so no
       logic register or SRAM pin is reached from a pin directly. The slack check of the same run
       meets recovery at those flip-flops with 730 ps at the slow corner, and every path after them
       is synchronous and met setup and hold. Runs ``reset_core`` and ``reset_both`` let ``rst_n``
       fall at four phases and just before a ``clk`` edge during an append stream, and read back
       beats of two other partitions afterwards.
   * - DR13
     - A core reset alone leaves an accepted AXI access without a response, and the bus hangs.
     - high
     - The ready outputs go low before the ``clk`` logic enters reset. An accepted access that
       is not finished is answered with SLVERR, and a read returns zero.
     - Run ``reset_core`` lets ``rst_n`` fall at eight points while a commit and a read-back are in
       flight, and both are answered SLVERR, the read with zero data, before the slave accepts
       again. Run ``reset_sweep`` cuts counter clears and counter reads by ``rst_n`` at every half
       cycle, and each is answered. Properties ``a_write_response`` and ``a_read_response`` allow a
       response only for an accepted access, ``a_write_single`` and ``a_read_single`` one access of
       each kind at a time, and ``a_write_answered`` and ``a_read_answered`` demand the response
       within three and four ``axi_clk`` edges, in every run and through every core reset. Their
       counts restart while ``axi_rst_n`` is low, which may leave an access unanswered. A copy of
       the slave that never answers a commit cut by the core reset fails ``a_write_answered`` in
       runs ``reset_core`` and ``reset_sweep``.
       Properties ``a_bvalid_hold`` and ``a_rvalid_hold`` hold each response until its handshake.
   * - DR14
     - A stream dispatched while its generator still has beats of the previous stream starts late
       without an error.
     - medium
     - Such a stream is dropped and counted in ERR_BUSY, for read and append generators alike. A
       stream whose first beat directly follows the previous stream's last beat is accepted.
     - Run ``streams`` drops an overlapping read stream on partition 0 after a gapless pair, runs
       four gapless read streams on partition 1, and drops an append stream on partition 3 while
       the previous one still waits for beats (ERR_BUSY), accepting a later one. Run ``collide``
       takes 120 gapless successions of append streams in its append-buffer cases (see DR3), and
       each stream's beats are read back.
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
       runs clean-3 and clean-4.
   * - L4
     - Unbalanced ``clk`` and ``axi_clk`` trees give hold failures on the transfers between them.
     - low
     - The two trees are balanced at the registers that exchange data.
     - The sign-off slack and clock checks at the fast corner. Both passed in run clean-4, with
       7.2 ps of hold slack at the top in every mode and corner, and flat timing across both levels
       met hold with 7.2 ps. The top's least setup slack is 91.8 ps at the slow corner (34.9 ps in
       run clean-3, on the path from ``axi_clk`` into ``clk``).
   * - L5
     - The cell estimates leave out the hold buffers at the SRAM inputs and on the shift paths.
     - low
     - None needed. The cell limits allow twice the estimate at each level.
     - The sign-off size check on the synthesized netlist, which passed at both levels in run
       clean-4. Synthesis gives 12,742 cells in the partition, about half of the estimate, and
       15,986 in the top, about equal to it. The routed counts with the hold buffers are 15,987 and
       31,241 (run clean-4), of which 721 and 1,543 are hold buffers (1,264 and 5,672 in release
       1.0).
   * - C1
     - The roots were balanced on the partitions' latest register (the view's clock tree path, 16 ps
       beyond their mean) and stopped within 12 ps, and the routed top trees came out 23 ps later
       than estimated. In run e10 the partitions' registers lay 31.7 ps ahead of the top's at the
       slow corner, and 309 registers at the partition pins lay beyond 44.4 ps of the mean.
     - high
     - The partitions' views give the mean register latency, the roots are balanced within 8 ps or
       the flow stops, the srams' clock buffers stand beside the driver of their feed, and the
       top's tree builder takes a 60 ps bound, which builds it in fewer buffers.
     - The project's skew check in run clean-4: the farthest register at the partition pins lies
       28.3 ps from the mean at the slow corner (limit 44.4 ps).
   * - C2
     - Port budgets count from the mean clock arrival, which flat timing takes over both levels.
       With the partitions 31.7 ps ahead, every top input read about 12 ps worse flat than at the
       top alone (run e10), more than the 6 ps hold margin.
     - high
     - As C1, so that the two means meet; the differences behind the margin are measured again on
       the final layouts, the top's port paths included (``make margin-study``).
     - Flat timing in run clean-4, which meets hold with 7.2 ps in ``func``.
   * - C3
     - The run offered for the plan was built with 12 ps margins and another sram rule.
     - medium
     - The layouts were rebuilt with the plan's settings before its figures were taken.
     - Runs e20 and clean-4, built from the committed settings.
   * - C4
     - RVT root buffers and partition feeds scale unlike the LVT trees between corners: balanced at
       the slow corner, ``axi_clk`` lay 20.7 ps ahead of ``clk`` at the fast one (run e10).
     - medium
     - Delay buffers, trunk, feeds and pin buffers are LVT. The balance is still measured at the
       slow corner only, and ``axi_clk`` lies 18.5 ps ahead of ``clk`` at the fast corner in run
       clean-4, which hold repair absorbs.
     - The sign-off slack check at the fast corner in run clean-4, and flat timing.
   * - C5
     - The balancing loop ended after 16 rounds without a word, whether balanced or not.
     - low
     - It runs up to 24 rounds and stops the flow if the roots are not within 8 ps.
     - Every layout run since (the log's ``clock arrivals`` lines).
   * - C6
     - The top's enable tree reaches the partition pins 325 ps after its port, against 200 ps in
       the budget, and no check times it against the partition's budget (the view has no arc on
       ``scan_en``).
     - low
     - The partition's ``scan_en`` budget in ``shift`` is 1.4 ns.
     - Flat timing in ``shift`` in run clean-4 (setup +772.8 ps).
   * - E1
     - A fix without a register, loading the counter with the step register at both edges of the
       clear, ends with the right count, but between edges c and c + 1 the counter holds the
       events registered at c - 1. A read then returns them, and ``irq`` rises for one ``axi_clk``
       cycle with every unmasked counter at zero.
     - medium
     - The register ``clear_seen`` stays; the specification (ECO 1, Changed logic) gives this as
       the reason a register is needed.
     - The ``clear`` run of the bench, whose ``irq`` property fails on that variant in the
       review's own bench.
   * - E2
     - ``make eco-netlist-bench`` listed no cell models for the RTL run, so the simulator found no
       module for the clock gate cell and the run would fail.
     - medium
     - Every design's file list starts with the cell models.
     - ``make eco-netlist-bench`` on the RTL, synthesized and routed netlists, in run release-1.2.
   * - E3
     - The interface manual said a counter read returns the counter "in the clk cycle before
       edge r + 1"; read as a ``clk`` edge, that leaves out an event registered at the ``clk``
       edge that coincides with ``axi_clk`` edge r, which the read returns.
     - low
     - The manual names the ``clk`` edge at ``axi_clk`` edge r as the last one a read includes.
     - The ``clear`` run, which reads the counters after every clear.
   * - E4
     - The targets' allowances were not derived: four buffers on 13 paths are 52, not 60; an
       allowance for removed cells can never be used, as any removed start cell fails the frozen
       placement unless named; the allowance for resized cells had no basis.
     - low
     - Targets of 93 added, 28 removed and 13 resized, each with its basis in the specification
       (ECO 1, Targets) and the sign-off configuration.
     - The goals of ``kvsu_eco1`` in run release-1.2.
   * - E5
     - V7 carries only supply vias and could be held, but was not; the clock leaf that takes
       ``clear_seen`` is routed again whole, 1 to 2 ps later at its 21 other sinks, and the
       frozen clock tree (cells, places, sinks) does not show it.
     - low
     - V7 is held; the specification states the rerouted leaf.
     - The frozen check of ``kvsu_eco1`` and flat timing in run release-1.2.
   * - E6
     - Integration was not told which scan chain changed: ``clear_seen`` makes chain 34 867 flops
       long, so it now inverts; the interface manual said that every chain inverts, which is wrong
       for chains of even length.
     - low
     - The specification names chain 34, its length and polarity; the manual gives the rule by
       length.
     - The scan shift check through all 40 chains in run release-1.2.
   * - E7
     - Three statements of the plan were wrong in detail: one of the sixteen removed buffers is a
       slew buffer, the next flop on the chain is on another clock leaf, and a clear is set at
       the edge after the write's handshakes, not a cycle later.
     - low
     - Corrected in the specification and the sign-off configuration.
     - None; a matter of the documents.
   * - E8
     - One ``clear_seen`` register serves all twelve counters, which is right only while two clears
       are at least three ``axi_clk`` cycles apart. A slave that issued a write from its handshakes
       would let a second clear follow the first two cycles later, and the specification argued the
       spacing without a check.
     - medium
     - None needed in the RTL: the slave issues a write from its held flags one edge after the
       handshakes and raises its readies only at the B handshake. The spacing is now proved.
     - ``tb/formal/clear_spacing.sh`` (``make ci-clear-spacing``, in CI): from the slave's reset,
       under any inputs and later resets, every clear lasts one cycle and follows the one before
       by at least three (abc pdr, unbounded, under a second). Its control
       (``case-clear-spacing-back-to-back``) fails with clears two cycles apart.
   * - P1
     - The partition's input budget took the earliest data arrival less the reference register's
       early clock arrival, and so left out the late derate on the top's clock path to the
       partition pin, which flat timing counts: about 13 ps at ``u_bank3``. For the append inputs
       the plan's 26.9 ps was about 13 ps more than flat timing allows.
     - high
     - The budget of each input is the worst hold slack through its pin in flat timing less that of
       the same path in the partition alone with a minimum delay of 0, the least over the four
       placements (budgets manual, Minimum input delays).
     - ``make partition-inputs`` on the release run; flat timing in both modes.
   * - P2
     - The 10 ps margin of the input budget was smaller than its own terms, and hold buffers taken
       out of the partition could come back at the top, uncounted.
     - medium
     - The margin is stated term by term in the budgets manual; the top's hold buffers on nets into
       the partitions are counted before and after in the run records.
     - ``make cell-census`` on the release run.
   * - P3
     - Nothing in the plan made every path between the clocks meet 6 ps of hold as sign-off reads it;
       the crossing into ``clear_seen`` had read 18.1 ps in the router and 5.2 ps at sign-off, and
       the plan gave no cause.
     - high
     - The cause was found: the flow's extraction left out the vias' resistance, which sign-off
       counts. Each cut layer now takes the platform's resistance, and the top's hold is repaired
       on extracted wires after detailed routing at the 6 ps margin.
     - The sign-off hold reports between the clocks in the release run.
   * - P4
     - The growth allowances of the root balance came from one run, differed between the clocks by
       more than the 8 ps aim, and left no reserve.
     - medium
     - The roots are trimmed again after detailed routing on extracted wires, by swapping the
       threshold voltage of root delay buffers, which moves no wire.
     - Sign-off's clock means of the release run, against runs r3 to r16 in the run record
       clock-offset-1.
   * - P5
     - The glitch bound of 0.5 was already missed by the worst clock net (0.683) and by
       ``axi_rst_n`` (0.69 of the supply by the router's reading), and the plan added no spacing.
     - high
     - The resets, from their ports to the synchronizers, and the partitions' clock lines are routed
       at twice the spacing. The clock ports' own nets are not, since spaced they were extracted
       8.8 ps apart by the flow and sign-off (run r6).
     - The coupling study of the release run, per net.
   * - P6
     - The delay bound compared the coupling push with the repair margins rather than with each
       path's slack, and could not be measured as stated.
     - medium
     - The bound is the top's timing with its coupling doubled at the slow corner and left out at
       the fast corner, which ``make coupling-timing`` measures.
     - ``make coupling-timing`` on the release run (run records release-1.3 and release-1.3c).
   * - P7
     - Coupling on the clock lines moves the hold between the two clocks, which share no cell.
     - medium
     - The partitions' clock lines are spaced; the clock ports' nets are not (P5).
     - The coupling timing and the sign-off hold reports of the release run.
   * - P8
     - The rebuilt top breaks ECO 1, whose start must be release 1.1's layout.
     - high
     - No fix needed: ECO 1 is part of the RTL since release 1.3, and the ECO flow starts from the
       current release's routed top (``eco/start.sha256``).
     - ``make check-cases`` on the release run (case-eco-start, case-eco-plan).
   * - P9
     - The plan counted the spine's tracks gross; the grid's straps and via stacks take about 470.
     - low
     - The specification counts them net.
     - None; a matter of the documents.
   * - P10
     - The coupling figure cannot see coupling between the levels, the top's M7 over the
       partitions' M6.
     - low
     - Not fixed: each level's extraction sees its own wires only, and the figure says so.
     - None.
   * - P11
     - A minimum input delay raised in functional mode alone would fail the partition's hold in
       shift at its chain heads.
     - low
     - Both modes carry the same minimum delays.
     - The partition's sign-off and flat timing in shift mode.
   * - P12
     - Three of the plans' figures rested on measurements that no longer held.
     - low
     - The documents cite the figures of the release 1.3 runs.
     - None; a matter of the documents.
   * - E9
     - The plan spaces the east streams' long runs, but 728 of their 730 nets of 50 um or more had
       no spacing rule on the routed layout: a net to an output port counted only its driver's pin,
       and the global route's repair split the others into new nets, which take no rule. Behind an
       INVx1 over 54 um of M7, ``st_key0_data[32]`` missed the coupling bound by 59.8 ps.
     - medium
     - Spacing them all overflowed the global route (run r22), so the specification (Bus routing)
       no longer claims it. The top's flow routes twice and sizes, between the passes, the slowest
       stage of each path that misses the bound in the flow's extraction by 90 ps or less (run
       record coupling-bound-1). The bound is still missed, by 3.9 ps at one endpoint.
     - ``make coupling-timing`` on run release-1.3c (run record release-1.3c).
   * - E10
     - The budgets manual (Minimum input delays) gave the first derivation of the partition's
       minimum input delays, from run r1 less 12 ps (8, 17, 26, 25 and 55 ps), while the
       partition's constraints and views carry those from run r12 less 6 ps (15, 12, 22, 30 and
       45 ps). The manual is part of the hand-off, and release 1.3's hand-off (run release-1.3c)
       carries the stale text.
     - medium
     - The manual gives run r12's differences, the 6 ps margin and its terms, and the differences
       read on release 1.3's layout; the first derivation stays as history.
     - ``make ci-budget-doc`` (CI and ``make handoff``) compares the manual's table with both
       modes' constraints; ``case-budget-doc`` sets the append inputs back to 8 ps and must fail.
   * - E11
     - ECO 2's plan judged each change by simulation on 16,640 patterns, and nothing proved it
       before its wires were drawn. For bits 1, 2, 3 and 10 of ``s_axi_rdata`` it took a pin that
       a read of an error counter also reaches; sign-off's equiv, rtl and gatesim checks failed
       after the whole ECO had run (ERR_COUNT[7] read 2 where it held 0).
     - high
     - The patched layout's netlist is proved equal to the patched RTL's synthesis before routing
       (``make eco-proof``); a failed proof lists each register that differs with its sources'
       values, and the next plan must meet those as patterns of its simulation (run eco2-3).
     - ``case-eco-proof`` trades two spare inputs' nets and must see the proof refuse the plan;
       ``kvsu_eco2`` passes equiv, rtl and gatesim (run release-1.4a).
   * - E12
     - The ECO'd layout broke the technology rules that the router's session could not see: six
       V1 cuts drawn twice, where a branch ended through its net's own landing that the session
       had left out, and an M4 stub kept by the pruning because its far end met a junction of two
       elements, which failed corner spacing beside another net.
     - high
     - The splice keeps one cut where the two coincide and stops where a branch cut lies nearer to
       a kept landing than the cut spacing; the pruning also takes off a wire with an end that
       meets nothing.
     - ``case-eco-splice`` puts a branch cut 18 nm beside a landing and must see the splice stop;
       ``kvsu_eco2`` passes routing and drc (run release-1.4a).
   * - S1
     - The reach of 40 um rested on a delay model that took the old driver as an x1 LVT gate, the
       spare's input edge as 10 ps and nothing at the old load. Worked through the slow tables, an
       INVx1 (LVT) driving a NAND2x1 spare 40 um away and back into an AO221 input adds 215 ps
       with the 5% derate, and an INVxp33 (RVT), common in the netlist, 451 ps; 57% of the top's
       logic gates are RVT cells weaker than x1. Even the plan's own 141 ps exceeded the sub-banks'
       tenth percentile of 143 ps once derated.
     - high
     - The specification (Spare cells, Reach) takes the delay from the tables with the wires'
       edges, the derate and four kinds of old driver (``make spare-reach``): R is 18 um in the
       partition and 22 um at the top, where an x1 driver costs at most 111 and 132 ps, and a
       change behind a weaker driver takes a BUFx4 or INVx3 spare. The grid is 15.552 um in the
       partition and 19.008 um at the top.
     - ``make check-spares`` holds every kind's reach to R on the routed layouts (run
       release-1.4); ``case-spares`` must fail where a kind's spares are taken out.
   * - S2
     - The slack figures left out the append buffer, which the requirements name: its head
       pointer's registers have 71.9 to 83.4 ps, below the cost of a spare at the planned reach.
     - medium
     - The specification gives every named unit's worst and tenth-percentile slack (``make
       spare-slack``) and states that a change at the head pointer takes a spare nearer than R.
     - ``make spare-slack`` on release 1.3's layouts.
   * - S3
     - The plan routed every net whose pins change again on M2 to M4 and refused a net with wires
       on M5 or above, but 10 of the 12 zero-flag nets have wires on M5 to M7 (bit 0's has 12.4 um
       on M7), so ECO 2 could not be made.
     - high
     - A pin that leaves a net takes only the wires that led to it, back to the nearest junction; a
       pin that joins a net that keeps its wires is routed as a branch to the nearest pin that
       stays; every other net is held as fixed wiring while the router works
       (``flow/eco/metal_prune.py``, ``metal_route.tcl``, ``splice_def.py``).
     - The ECO's route stage compares the result with the start net by net and mask by mask; the
       sign-off configuration ``kvsu_eco2`` holds V4 to M9 (run eco2-1).
   * - S4
     - For bits 1 and 11 synthesis had made the OR of the zero flag and the mask bit a net of its
       own (an OR2x2 feeding ``irq``), which can replace the zero flag at the read select with no
       spare; the plan said no net carried the term.
     - medium
     - The plan searches existing nets first, among the patched logic's terms and the gates that
       they feed, and names each net that it reuses.
     - The ECO's plan report (run eco2-1).
   * - S5
     - With one OR2 a cluster, only five to seven clusters lay within 40 um of each read select
       gate, and taking OR2 spares for bits 0 to 6 while keeping the reach left bit 7 with none.
     - medium
     - The finer grid of S1 gives about twice the spares near the AXI slave, and the plan takes
       any kind whose function fits, nearest first, and only a spare whose use keeps its kind's
       reach.
     - The ECO's plan report and ``make check-spares`` on the ECO'd top (run eco2-1).
   * - S6
     - Spare flip-flops clocked from the tree would draw about 1 uW each of internal and clock
       power at the workload, 0.24 mW for all of them, where the power target allows only the
       spares' leakage.
     - high
     - A spare flip-flop's clock pin is tied low like its data pin. An ECO that takes one joins it
       to the nearest leaf of the wanted clock by a branch, which its frozen table names.
     - Power at the workload in runs release-1.4 and release-1.4a against release 1.3's figure.
   * - S7
     - A clocked spare flip-flop would fail the spare check's rule that every spare input is on a
       tie cell.
     - low
     - Resolved by S6: every spare input, the clock pins among them, is on a tie cell.
     - ``make check-spares``.
   * - S8
     - Only three top tiles had a majority of ``axi_clk`` registers, so an AXI change needing more
       than three new state bits would have found no spare flip-flop on that clock.
     - medium
     - Resolved by S6: an unclocked spare flip-flop can join either clock.
     - None; a matter of the plan.
   * - S9
     - Measured from every standard cell, the reach would fail on a correct layout, since tap,
       fill and decap cells lie up to 86.9 um from the nearest spare.
     - medium
     - The reach is taken from logic cells alone: taps, fill, decaps, tie cells and the spares are
       left out.
     - ``make check-spares``; ``case-spares`` must fail where a kind's spares are taken out.
   * - S10
     - The target on nets routed again was the stage's own list, so it could not fail, and the
       plan gave no failing case for a changed start or for the spare check.
     - medium
     - The count of the plan and its route (117 in run eco2-3, which release-1.4a repeats) stands
       in ``kvsu_eco2`` as a fixed goal; ``case-eco-start``, ``case-eco-spares``,
       ``case-bench-irq-status`` and ``case-spares`` must each fail.
     - ``make check-cases``.
   * - S11
     - The plan said the spares are LVT because the registers are, but 5,868 of the top's 6,376
       registers are RVT.
     - low
     - The specification gives the reason for LVT spares: they drive the new wires fastest.
     - None; a matter of the documents.
   * - G1
     - The top's drop was left to the grade's first sign-off: 1.755% on VSS in release 1.4 times the
       grade's 1.11 times the current gives 1.95%, and the power aim's 1.15 gives 2.02%, over the
       top's share of 2.0%. Wider straps gain at most 4% before their vias need two cuts.
     - high
     - The M8 pitch is derived before the grade's layout from the drop on its floorplan
       (``scripts/grid_drop.tcl``, fed at the bump sites with run grade-1's power): 4.32 um in
       place of 8.64 um takes the drop at ``u_bank2`` from 1.839% to 1.440%. M9 and the bump sites
       stay as they are. At 4.32 um the straps broke the router's wide-metal spacing (run
       grade-4), so the pitch became 5.76 um (1.567% with run grade-4's power).
     - Sign-off ir of ``kvsu_1250`` and ``make check-ir`` on the grade.
   * - G2
     - A change that serves both grades rebuilds the 1.125 GHz top, whose routed layout ECO 2 was
       made on, so ECO 2 no longer starts from it.
     - high
     - No change: the 1.125 GHz grade is rebuilt from the RTL that now holds ECO 2, as the release
       requires, so its routed top changes in any case. ECO 2 leaves ``make signoff``, release 1.4's
       commit rebuilds it, and ``eco/start.sha256`` names the new top. The change to the routed
       repair carries its reason (the scan enable's hold into the descriptor SRAMs, which missed by
       58.5 ps at the fast corner in the rebuild).
     - Sign-off of ``kvsu`` in the release run; the ECO cases on the new top.
   * - G3
     - The bound's hold half has no fix: run grade-1 missed it by 2.2 ps, and sizing for the setup
       half makes data earlier.
     - medium
     - The grade's top repairs hold after routing to 12 ps in place of 6 ps, which covers the
       about 8 ps by which coupling lengthened that path.
     - ``make coupling-timing`` on the grade's layouts.
   * - G4
     - The partition's minimum input delays come from run grade-1's top, built before the grade's
       changes, which can make arrivals earlier by more than the 6 ps margin.
     - medium
     - The delays are read again on the grade's final top (``make partition-inputs``), and the
       partition is rebuilt once if they fall; flat hold at the partition pins stays the gate.
     - ``make partition-inputs`` and flat timing on the grade's release layouts.
   * - G5
     - The grade's plan does not measure the coupling between the levels, which the grade must.
     - medium
     - ``make coupling-levels`` runs on the grade's own layouts, at both corners, in all four
       placements.
     - The run record of the coupling between the levels on the grade.
   * - G6
     - The scan data paths into SI pins are timed in the functional mode, where they never switch,
       and two of them set the bound's worst misses.
     - medium
     - No exception: a false path on every SI pin would be a blanket exception, and the scan ports'
       functional budgets stand in the constraints. The scan inputs' nets keep a free track beside
       them instead.
     - ``make coupling-timing`` on the grade's layouts.
   * - G7
     - Sizing chosen on the routed layout can be credited to the bound, which the grade's
       requirements do not count.
     - low
     - The run records give the bound on the first routed layout, which only the fixes made before
       routing shape, beside the bound after the second pass, and say which one meets.
     - The grade's run records.
   * - G8
     - Nothing holds SLVT to paths that miss without it, and the clock roots' trim takes SLVT on
       paths that do not miss.
     - low
     - Not fixed by a check. Repair takes a faster flavour only on a path that misses, and the
       trim's SLVT buffers set a clock root's arrival; the layout check reads the share at each
       level against the limit.
     - ``make check-layout``; listed as a weakness in the grade's records.
   * - G9
     - At the grade's grids the reach leaves about 0.05 um in the partition, and the spare check
       keeps the 1.125 GHz counts.
     - low
     - The reach is measured on the grade's placed layout, and the grid falls to 10.368 um where it
       exceeds 13 um; the grade's counts stand in the specification's table and the check.
     - ``make check-spares`` on the grade.
   * - G10
     - The budgets manual gives the partition's shares at 888.9 ps alone, which the hand-off ships
       with the 1.25 GHz views.
     - low
     - The manual gives each grade's shares.
     - None; a matter of the documents.
   * - G11
     - The partition's constraints carried the 1.125 GHz minimum input delays for both grades.
     - low
     - The constraints take the grade's row of one table, and the budgets manual's check compares
       each grade's column with it.
     - ``make ci`` (budgets manual check) and ``case-budget-doc``.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic at each level.
A second draw with seed 2 shows how the bench does on mutants that it was not written against. The
function checks of both levels on the bench of commit 3a09be2 give these counts.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - all
     - control
     - survivors
   * - ``kvsu``
     - sign-off
     - 30 of 30
     - 19 of 20
     - 92
   * - ``kvsu``
     - seed 2
     - 30 of 30
     - 20 of 20
     - none
   * - ``kvsu_bank``
     - sign-off
     - 30 of 30
     - 20 of 20
     - none
   * - ``kvsu_bank``
     - seed 2
     - 29 of 30
     - 20 of 20
     - 28

Top mutant 92 resets the AXI slave's ``write_fault`` to 1 instead of 0. The first edge after the
reset overwrites it before any write can use it, because the write channel's readies are still
low. The sign-off prover left it undecided, and ``tb/formal/mutant92.sh`` decides it: a miter of the
slave and the edited copy, with every register at zero and every input free, the slave's reset
among them, proves in about 15 s that no output of the slave changes. The same proof fails at
step 1 on ``irq`` reset to 1, which does change an output. The mutant therefore stays counted as a
survivor by the check but changes nothing that the unit shows.

Partition mutant 28 keeps ``rd_valid`` out of reset. The partition enters reset one edge after the
top's read stations, which stay in reset until after the partition leaves it, so with a reset of
legal length the stale ``rd_valid`` never reaches an east output. The interface manual now requires
the partition's outputs to be zero after the edge that follows one at which it samples ``rst_n`` low,
and ``kvsu_bank_reset_tb`` checks this on a lone partition, reset after each of ten beat counts of
a read stream. It passes on the RTL from X and from three two-state random starts, and on the
partition's routed netlist, and a copy of the mutant fails 9 of the 10 cuts. The sign-off design check refuses a top
bench that reads the partition's pins, so the draw still counts 28 as a survivor.

Partition mutants 12 and 22 of the seed-2 draw break the age order of two entries of the append
buffer, and the append-buffer cases of run ``collide`` (DR6) catch both. Top mutant 6 of that draw
lets the west port take a command at the last edge of the core reset. The interface manual now
says that a command at the first five ``clk`` edges after ``rst_n`` rises is ignored, and runs
``reset_core`` and ``reset_both`` catch it with an ARM at the 5th edge.
