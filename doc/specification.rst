Specification
=============

The KV-cache streaming unit ``kvsu`` holds the key and value cache of one pair of attention slices
and streams it to them at a fixed latency. The chip carries 64 such units, one beside each pair of
slices. Four identical bank partitions hold the cache in 32 SRAM macros. The top level around them
contains the port registers, the append broadcast, the spine stations, a 4x4 crossbar, a
cycle-stamped sequencer with two descriptor macros, an AXI4-Lite slave and the error counters. The
compiler fixes every page placement and every access cycle, so nothing in the unit arbitrates. A
collision that a schedule can still cause has a defined outcome and is counted.

The unit is built in ASAP7 for a core clock of 1.125 GHz (888.9 ps) at SS, 0.63 V and 100 C. The
ports, registers, commands, descriptors and every cycle rule are given in the interface manual and
are not repeated here.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``kvsu``
   * - bank partition, hardened once and placed four times
     - ``kvsu_bank``, instances ``u_bank0`` (north-west), ``u_bank1`` (north-east), ``u_bank2``
       (south-west) and ``u_bank3`` (south-east)
   * - core clock and reset
     - ``clk`` (888.9 ps), ``rst_n``
   * - AXI clock and reset
     - ``axi_clk`` (1777.8 ps), ``axi_rst_n``
   * - modes
     - ``func``, and ``shift`` (every clock at 5 ns, ``scan_en`` high)
   * - macros
     - 32 ``fakeram_256x128`` in the partitions, 2 ``fakeram_256x64`` in the top

The plan estimated about 24,000 cells per partition and 16,000 in the top. The counts below are
standard cells without macros, taps and fill, so the partition's synthesis count is the 12,747
cells of run bank-2 less its eight macros. The routed counts include the clock trees, the hold
buffers and placement repair. Every figure is from run clean-4, the closing run of release 1.1.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - routed
   * - ``kvsu_bank``
     - 12,742, of which 4,875 registers
     - 15,987, of which 721 hold buffers
   * - ``kvsu``, its own cells
     - 15,986, of which 6,375 registers
     - 31,241, of which 1,543 hold buffers and 198 delay buffers at the AXI inputs
   * - the unit, four partitions and the top
     - 66,954
     - 95,189

The top's synthesis reads the partition's timing views, so its count moves with the partition's
layout. It was 16,022 with the partition of run bank-5 (run clean-1). That partition was routed
to 20,925 cells, 3,622 of them hold buffers, before its hold repair was moved to the causes of the
largest classes (run bank-hold-1). Release 1.0 routed 18,564 cells in the partition and 33,690 in the
top, of which 1,264 and 5,672 were hold buffers (run release-1r).

Bank partition
--------------

A partition holds 1,024 beats of 256 bits in four sub-banks. The low two bits of a beat address
select the sub-bank, so the four beats of a 1,024-bit head row lie in four different sub-banks and a
stream that steps by one beat visits each sub-bank once every four cycles. In each cycle a
partition makes at most one read and one direct append write, to different sub-banks, and retires
buffered appends into every sub-bank that neither of them uses.

.. list-table::
   :header-rows: 1

   * - unit
     - contents and job
   * - sub-bank (four)
     - two ``fakeram_256x128`` macros (beat bits [127:0] and [255:128]), with the address and
       write-data registers beside them and the read-data register at the macro outputs
   * - read address generator
     - the three-level page walk (beats in a page, pages in a group, groups) from the base address,
       with a running descriptor and one next-descriptor register, so that streams follow with no
       gap
   * - append address generator
     - the same walk for the active append stream, advanced by every beat the stream takes, with its
       own next-descriptor register
   * - append buffer
     - ``APPEND_DEPTH`` = 7 entries of beat address and data, the collision compare, and per
       sub-bank retirement, oldest entry first
   * - read select
     - a 4:1 sub-bank select into the partition output register at the pins, which carries the
       beat with its 4-bit stream mask (``rd_valid``)
   * - error pulses
     - ``err_overflow`` and ``err_busy``, one cycle each, from registers

The read descriptor carries the stream mask, and the mask travels with every beat. The crossbar
therefore needs no select timing from the sequencer, one beat can feed several streams, and a
partition can switch from one stream to the next without a gap.

One next-descriptor register per generator is enough. It frees at the edge at which its stream
issues the first beat (S + 4 for a read stream that starts at S), and the following descriptor
reaches the partition at S' + 3, where S' > S because accepted starts strictly increase. The
register must therefore take a new descriptor at the same edge at which it hands the old one to the
running stream. The append generator's register frees by the same edge, S + 4, because the
stream ahead of it has taken its last beat from beats that entered before S + 2.

A read of a beat whose append is still buffered returns the old content. There is no forwarding,
because the compiler knows every retire cycle.

The buffer depth moves the partition's size more than any other choice, and the accepted range is 4
to 7. The partition synthesizes to 12,739 cells at depth 7 (run bank-2) and about 330 fewer at
depth 6 in trial synthesis, both about half of the planned 24,000. ``APPEND_DEPTH`` is therefore 7,
the accepted depth nearest the planned partition size.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - contents and job
   * - west port registers
     - sample ``app_*`` and ``cmd_*`` beside the west pins
   * - append broadcast
     - one spine station that carries each beat to all four partitions in the same cycle
   * - sequencer
     - the 32-bit cycle counter loaded by SYNC, a four-entry command FIFO, the fetch from the
       descriptor macros, an eight-entry descriptor queue that holds whole descriptors, the start
       compare on the queue head (one start per cycle) and the dispatch register
   * - descriptor stations
     - carry each dispatched descriptor to its partition
   * - read stations
     - register each partition's 256-bit read data and stream mask on its way east, with the same
       count of stations for every partition
   * - crossbar
     - four 4:1 selects of 256 bits, output k taking the partition whose beat carries bit k of the
       stream mask, the lowest partition number winning a conflict
   * - east port registers
     - in the east column, loading zero in every cycle without a beat and cleared in reset
   * - AXI4-Lite slave
     - in ``axi_clk``, with descriptor staging, SYNC_VALUE, IRQ_MASK and IRQ_STATUS, and the
       pending commit or read-back request in ``clk``
   * - error counters
     - twelve 16-bit saturating counters in ``clk``, cleared by writing, and ``irq``
   * - reset control
     - the two reset synchronizers and the plain reset registers that follow them

A descriptor is fetched when its ARM command arrives and is held whole in the queue, so the next
start cycle is always ready in a register and starts in consecutive cycles are met. A commit or
read-back from the AXI slave takes the descriptor macro port ahead of command fetches, which wait in
the FIFO for that cycle, so an access is never lost and its response waits until it is done.

Pipeline
--------

The cycle numbers below are the interface manual's and are binding. The tables add where each
register is placed.

Commands and starts
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - e
     - west port register takes the command
     - west end of the spine
   * - e + 2
     - SYNC loads the counter, ARM enters the command FIFO
     - sequencer
   * - f = e + 3
     - descriptor macro address register (empty FIFO, no AXI access)
     - beside the descriptor macros
   * - f + 2
     - descriptor register at the macro outputs
     - beside the descriptor macros
   * - f + 3
     - queue entry, checked against the counter value C = f + 2
     - sequencer

An ARM that enters at e is written into the queue at e + 6. The queue demands that
(S - C) mod 2^32 is at least 2, with C = e + 5, which gives the minimum command lead LEAD_MIN = 7.
The second cycle of that margin lets a descriptor that lands in an empty queue become the
registered head before the compare that starts it.

Read streams
~~~~~~~~~~~~

A read stream that starts at S has its beat i scheduled at s = S + D + i with the dispatch delay
D = 6, and the beat is in the east port register at s + L with the read latency L = 5.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - S
     - the counter equals the head's start
     - sequencer
   * - S + 1
     - dispatch register
     - sequencer
   * - S + 2
     - descriptor station
     - spine, beside the partition's pins
   * - S + 3
     - partition descriptor register
     - partition, at the pins
   * - S + 4 + i
     - generator issues beat i
     - partition logic
   * - s - 1
     - address register
     - beside the sub-bank's macros
   * - s
     - the macros sample the address
     -
   * - s + 1
     - read-data register
     - in the channel of the macro pair
   * - s + 2
     - partition output register
     - partition, at the pins
   * - s + 3
     - read station
     - spine, between the partition and the crossbar
   * - s + 4
     - crossbar register
     - east end of the spine
   * - s + 5
     - east port register
     - east column

The read latency is the same for every partition and sub-bank. The farthest bank sets the stations
(see the latency budget below), and the near banks carry the same stations as padding. L = 5 lies
well inside the ceiling of 12 cycles.

Append streams
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - t
     - west port register takes the beat
     - west end of the spine
   * - t + 1
     - append station
     - spine, between the west port and the partitions
   * - t + 2
     - partition input register
     - every partition, at the pins
   * - t + 3
     - write register, after the generator and the collision compare
     - beside the sub-bank's macros
   * - t + 4
     - the macros write
     -

A read scheduled at t + 5 or later returns the beat, so an append without a collision is visible
after 5 cycles, two inside the required 7. An append stream that starts at S has its descriptor at
the partition at S + 3 and takes the beats that enter at S + 2 or later, the first of which reaches
the partition input register one edge after the descriptor.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - organisation
   * - sub-bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8 per partition, 32 in all
     - two per sub-bank, 256 beats of 256 bits
   * - descriptors
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2 in the top
     - 256 descriptors of 128 bits

Both macros have a single port with one address, a write enable and no write mask. Read data
appears 218 ps after the clock, setup and hold are 50 ps, and the pins lie on the left edge on M4.
The macros obstruct M1 to M4 over their whole area. Only a typical view (TT, 0.7 V, 25 C) exists,
so every timing figure through a macro is an estimate, and its delays carry a 10% derate at both
corners instead of the cells' 5%. The power of 4 mW per ``fakeram_256x128`` and 2 mW per
``fakeram_256x64`` at full rate is also an estimate, and every static IR-drop figure built on it is
one too.

Every macro sits behind a wrapper. The wrapper holds chip enable low while ``scan_en`` is high, so
shifting never reads or writes a macro. The contents survive both resets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - source
   * - ``clk``
     - 888.9 ps
     - ``func``
     - core clock pin, north edge
   * - ``axi_clk``
     - 1777.8 ps
     - ``func``
     - AXI clock pin, north edge, from the same source at half rate
   * - every clock
     - 5 ns
     - ``shift``
     - the same pins

The chip derives ``axi_clk`` from the source of ``clk`` at half rate, with its rising edges on
every other rising edge of ``clk``. The two clocks are one synchronous group, every path between
them is timed, and there is no synchronizer on data. The two trees are balanced to each other and
to the partitions' registers (see Clock trees). A signal from ``clk`` to ``axi_clk`` is a level or
a toggle held for at least two ``clk`` cycles, because ``axi_clk`` samples only every other
``clk`` edge.

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - clock uncertainty
     - setup 27 ps, hold 8 ps, every clock and mode
   * - derate
     - 5% on cells and nets, 10% on the macros
   * - corners
     - slow SS 0.63 V 100 C, fast FF 0.77 V 0 C
   * - ``app_*`` input
     - 360 ps after ``clk``
   * - ``cmd_*`` input
     - 480 ps after ``clk``
   * - ``st_*`` output
     - 400 ps before ``clk``, 4 fF load
   * - ``s_axi_*`` and ``irq``
     - 890 ps each way against ``axi_clk``, 10 fF load
   * - scan ports in ``shift``
     - 1.0 ns each way
   * - partition ports
     - split between the levels in the budgets manual, every data port registered on both sides
   * - threshold voltage mix
     - LVT unrestricted, SLVT at most 32% of cells

Every AXI output comes straight from an ``axi_clk`` register, so that the 890 ps output budget is
spent only on the clock tree, the register and the wire from the foot of the channel to the north
edge.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - structure
     - mean latency and spread of the registers, slow corner, without derates (run clean-4)
   * - ``kvsu_bank``
     - an LVT tree on ``clk`` with a skew bound of 20 ps, each clock gate copied for every group of
       at most 8 nearby registers before the tree is built, and a buffer of its own for each SRAM,
       fed from the tree of the registers that drive it
     - 206.9 ps, spread 19.5 ps
   * - ``kvsu``
     - LVT trees on ``clk`` and ``axi_clk`` with a skew bound of 60 ps, built without the
       partitions' clock pins, which are fed from a trunk buffer below the channel through a line
       each; roots balanced at both corners by LVT and SLVT delay buffers and trimmed after
       routing; the descriptor SRAMs clocked as in the partition
     - release 1.3 as sign-off reads the means (with derates, run release-1.3c): ``clk`` 426.4 ps
       at the slow corner and 269.7 ps at the fast one, ``axi_clk`` 424.0 and 270.1 ps; release 1.2
       436.0 / 274.4 and 434.4 / 257.4 ps

The wire estimates at placement, clock tree and global route follow the extraction rules of the
routed layout. With the layer values alone, the global route's estimate put the top's clock leaves
about 70 ps late at the fast corner, and hold repair padded paths that the routed layout meets
(run release-1r, in the run record hold-clock-1). With the rules, the estimate of the capture clock
at the top's station registers lies within 3 ps of the routed layout.

An SRAM hung on a register leaf loads it like 40 flip-flops and was clocked about 100 ps late,
while its inputs need 50 ps of hold. Each SRAM therefore takes a clock buffer of its own, fed from
the clock path of the earliest register that drives it. The flow takes the lowest net of that path,
and on it the weakest LVT buffer (``BUFx6f`` to ``BUFx16f``), that leaves all the SRAM's inputs
17 ps of hold without hold buffers. Registers of another clock count among the drivers, as the top's
descriptor SRAMs take their data from the AXI slave's staging registers on ``axi_clk``. The buffer
stands beside the driver of the net that feeds it, so that the tree's net carries no long branch.
The read path has over 500 ps to spare, so the earlier clock costs it nothing.

A clock gate that drives a few hundred registers sits about 200 ps up the tree, which its test
enable could not meet. Copied for groups of 8 registers, each gate is about 88 ps ahead of its
last register (run bank-5).

In the top, the partitions' clock pins are taken off their net before the tree is built, so that
the tree builder sees the top's registers alone. As its sinks they drew the top's ``clk`` tree from
8 to 11 levels and its registers' mean from 383 to 430 ps at the slow corner (runs r5b and r5). The
clock port stands on the north edge, and its net runs about 140 um down a channel that holds no
cells to a trunk buffer in the first row below it. Four buffers beside the trunk each drive a line
to a buffer at one partition's clock pin. A single trunk buffer wired as a star to all four pins
(400 um) was routed some 40 ps slower than its estimate, and the partitions' registers came out
22 ps behind the top's.

After the trees are built, the mean arrival is measured at the top's ``clk`` registers, at its
``axi_clk`` registers and at the partitions' registers, the last as the pin's arrival plus the
partition's mean register latency, which the partition's views give for each corner beside the
Liberty files. Delay buffers at the roots bring the other means to ``clk``'s at both corners. An
SLVT buffer loses less of its delay from the slow corner to the fast one than an LVT buffer, so the
mix of the two sets the gap at each corner, and each step is the buffer, or the swap of a buffer's
kind, that brings the means closest. The estimate at this stage reads each tree short of the routed
one, by a growth that the settings give for each clock and corner, measured on a previous run.
That growth moved by up to 40 ps from one placement to the next (runs r3 to r12), so the roots are
trimmed again after detailed routing, on the routed layout extracted with the resistance of its
vias: each root delay buffer may take the LVT, RVT or SLVT cell of its size, which has the same
footprint and pins, so no wire moves. The trim does not make ``clk``'s tree later. At 1.25 GHz the
trim may also take out a root delay buffer whose input is not a port's net, or swap the trees'
roots, between two passes of the swaps (``flow/kvsu_1250/clock_steps.tcl``): each step is routed
again in place, measured, and undone unless the means come closer. The lines from the trunk to the
partition pins are long unbuffered runs, whose routed delay moved by up to 50 ps at a pin between
two routings of one placement (run growth-1), so the balance before routing cannot set the
partitions' offset there. No step puts a buffer in: copies legalized at the foot of the north
channel left detailed routing diverging in the spine (run steps-1).

``axi_clk``'s registers exchange data with ``clk``'s, and are held within 8 ps of them at both
corners. The partitions' registers exchange data with the top's ``clk`` registers alone. Their own
trees lose a smaller share of their delay from the slow corner to the fast one than the top's, and
no delay at a root corrects that, so they are held within 8 ps of the top's ``clk`` registers at
the fast corner, where hold at their pins is decided, and within 16 ps at the slow corner, where
setup has 40 ps and more on both sides of the pins.

Release 1.2 balanced the roots at the slow corner alone, with LVT delay buffers, on estimates that
left out the vias' resistance, and ``axi_clk`` lay 17.0 ps ahead of ``clk`` at the fast corner as
sign-off reads the means (436.0 and 434.4 ps at the slow corner, 274.4 and 257.4 ps at the fast).
The crossing from ``error_clear`` into ``clear_seen`` then held by 5.2 ps, under the top's margin of
6 ps. The router models the clock ports' driver as sign-off does: on the same parasitics both give
``clk``'s driver 6.3 ps at the fast corner, and sign-off's report line for the port holds the
delay of the port's 140 um wire as well. What differed were the vias, which the technology LEF
gives no resistance, so the flow extracted the routed wires without them, and the balance at one
corner. Each cut layer now takes the platform's resistance in the database, and the flow's worst
setup slack at the top read 82.75 ps where sign-off read 83.0 ps (run r6).

The trees of ``clk`` and ``axi_clk`` share no cell, as the clocks enter on separate ports, so every
path between them carries the derates on both trees. The ``axi_clk`` tree is about 190 ps deep on
its own and is padded to the ``clk`` tree.

The partition's port budgets count from the mean clock arrival at both levels. The registers on
both sides of the partition pins must therefore lie within 44.4 ps (5% of the period) of the mean
rising-edge arrival of ``clk`` over the registers of both levels, in flat timing at every corner.
In run clean-4 the farthest of these 4,976 registers lies 28.3 ps from the mean at the slow corner,
22.4 ps at the typical and 19.2 ps at the fast corner. The project's skew check reads the rising edge
at each register's clock pin. Until release 1.1 it read the latest arrival, which is the falling
edge's, half a period later.

The scan enable is built as trees of clusters. The partition has one for the clock gates' test
enable, one for the other registers and one for the logic that holds the SRAMs' enables low in
``shift``. The top has one each for its registers, its clock gates, the partitions and its logic.
A buffer takes 32 register pins, or 12 clock gates, as the enable is timed at 5 ns alone. In
``shift`` every input is timed against the mean arrival of ``clk``. The AXI inputs that reach a
register and the AXI chain's scan input (66 in all) are taken on ``axi_clk``, whose tree shares no
cell with that of ``clk``, so each carries three delay buffers at its pin to meet hold.

Repair margins
~~~~~~~~~~~~~~

The layout's timing repair aims past zero slack by a margin, so that the slack that sign-off and
flat timing read stays positive.

.. list-table::
   :header-rows: 1

   * - level
     - setup margin
     - hold margin
     - hold repaired at
   * - ``kvsu_bank``
     - 0
     - 6 ps
     - placement, clock tree and global route (misses beyond 1 ps only), and on extracted wires
       after detailed routing
   * - ``kvsu``
     - 10 ps
     - 6 ps
     - placement, clock tree, global route, and on extracted wires after detailed routing

Release 1.1 aimed setup repair at the top 30 ps past zero, as routing moved the paths between the
trees of ``axi_clk`` and ``clk`` and the flow's extraction left out the vias. Since release 1.3 the
extraction counts the vias, the roots are trimmed on the routed layout, and the flow's worst setup
slack at the top read 82.75 ps where sign-off read 83.0 ps (run r6), so 10 ps is kept.

The hold margin covers what the repair's reading of a path does not see. Since the estimates follow
the extraction rules, that is the difference between the flow's extraction and sign-off's, the
difference between each level alone and flat timing, and the partition view's optimism at its
pins. These were measured on the final layouts (``make margin-study`` and the abstract study), for
endpoints within 25 ps of the margin.

.. list-table::
   :header-rows: 1

   * - difference, fast corner
     - run e8
     - run clean-4
   * - sign-off below the flow's extraction, partition
     - up to 4.2 ps
     - up to 5.2 ps
   * - sign-off below the flow's extraction, top
     - up to 2.5 ps
     - up to 3.8 ps, and 9.2 ps at the descriptor SRAMs' data pins, whose clock gives them 17 ps
   * - flat timing below the level alone
     - 0.0 ps on register paths
     - 0.0 ps in the partition, up to 1.0 ps at the top with its port paths
   * - partition view above flat timing, at the partition pins
     - up to 2.5 ps
     - up to 4.0 ps

The margin is 6 ps at both levels, the largest of these rounded up, the SRAM data pins aside. It was 12 ps, which rested on a
view optimism of up to 6.1 ps and a flat reading 4 to 6 ps worse inside a partition, both measured
before the estimates followed the extraction rules. The router's repair pads ends that meet hold
narrowly past the margin, at the global route and after detailed routing, up to about 13 ps. So
the partition's global route mends only misses beyond 1 ps, and its hold is repaired to the margin
on extracted wires after detailed routing.

The top's repair after detailed routing has further aims at both grades, which their settings give
and ``flow/hold_budget.tcl`` states to it by ``set_min_delay`` and ``set_output_delay`` for that
repair alone. Each partition input must arrive no sooner than the partition's minimum input delay
(its budget, as the budgets manual gives it) after the clock at the partition pin and the
partition's mean latency behind it, 10 ps past that in the flow's extraction, which read a scan
input 6.9 ps kinder than sign-off's flat reading; the driver of such a net keeps its size, so that
the delay comes from buffers at the pin. And each register's hold with the coupling of its wires
left out must keep 4 ps, the hold half of the coupling bound (under Bus routing), as the coupling
of a long port net lengthened one path's hold by about 20 ps. The view of the partition cannot
carry the first aim, as its hold check at a pin stands for the register behind it, not for the
budget that the partition was laid out for. At 1.25 GHz the east streams' and scan outputs' hold is
also held as flat timing times it, from the top register nearest the mean of both levels'
registers, without the credit of a clock path shared with the output's own register: the top alone
times the outputs from a register near its own mean, whose clock path the output registers share,
and met them by 50.1 ps where flat timing, which takes a partition register, missed them by 3.0 ps
(runs release-1.6 and release-1.7, one layout). Each output's minimum output delay is lowered by the
difference.

Port paths are timed against the mean clock arrival, and in flat timing that mean spans both levels'
registers, of which the partitions hold three quarters. Where the partitions' registers and the
top's part, the top's port paths read differently flat. In run e16 the east outputs read up to 47 ps
worse flat than at the top alone, where they had more than 30 ps of hold and lay outside the
margin's reach. With the roots balanced on the partitions' mean latency, the two means lie within
11 ps of each other and the top's port paths read within 1 ps (run clean-4). Flat timing is checked
in every sign-off run.

.. list-table::
   :header-rows: 1

   * - figure, run release-1.3c
     - ``kvsu_bank``
     - ``kvsu``
     - flat, both levels
   * - setup slack, slow corner
     - 57.6 ps
     - 66.9 ps
     - 63.8 ps
   * - hold slack, fast corner
     - 11.1 ps
     - 9.0 ps
     - 9.0 ps
   * - hold buffers
     - 463 (721 in run clean-4)
     - 1,816 (1,543 in run clean-4)
     -

Resets
------

Each reset is asserted asynchronously and released synchronously, through a two-flop synchronizer
in its own clock domain. The synchronizer clears at once, and its output then passes through plain
registers before it resets any logic, so the logic sees the assertion on a clock edge as well. This
keeps an SRAM write from being torn between its address and its enable. The first plain register
also resolves a synchronizer output that falls close to an edge. The AXI slave's response valids,
which drive no SRAM, are cleared straight from the AXI synchronizer at the first edge, as AXI
requires BVALID and RVALID low during reset. They are released with the rest of the AXI logic.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - plain registers
     - logic it resets
   * - ``rst_n``
     - two flip-flops on ``clk``
     - three on ``clk`` in the top, then one more in each partition
     - the ``clk`` logic of the top, then the partitions
   * - ``axi_rst_n``
     - two flip-flops on ``axi_clk``
     - two on ``axi_clk``, none for ``s_axi_bvalid`` and ``s_axi_rvalid``
     - the ``axi_clk`` logic

The AXI slave also reads the first plain register of the core reset. It drops its ready outputs at
the next ``axi_clk`` edge, one ``clk`` edge or more before the ``clk`` logic enters reset, and after
release it keeps them low for two more ``axi_clk`` edges, so that the ``clk`` logic runs before the
first access is taken. The ``clk`` side reads the first plain register of the AXI reset and cancels
a commit or read-back that the macro port has not yet taken.

On release the synchronizer output rises at the 2nd edge, or the 3rd when it resolves a cycle late,
and each plain register adds one edge. The top's ``clk`` logic therefore leaves reset after the
6th ``clk`` edge at the latest and takes ``app_*`` and ``cmd_*`` at the 7th. The AXI logic leaves
reset after the 5th ``axi_clk`` edge at the latest, raises its ready outputs at the 6th and takes a
transfer at the 7th. These are the first-accept edges of the interface manual.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum length covers the last event that the reset must reach while its pin is still low,
with one cycle to spare. A testbench can then check every register at its reset value before the
pin rises. Edges are counted from the first edge after the pin falls, and the worst case assumes
that the first plain register resolves one edge late. The interface manual's entry edges (the 4th
``clk`` edge for the core, the 3rd ``axi_clk`` edge for AXI and the 1st for its response valids)
are those of a first plain register that resolves at once.

.. list-table:: ``rst_n``, minimum 8 ``clk`` cycles
   :header-rows: 1

   * - event
     - ``clk`` edge, at the latest
   * - synchronizer output low
     - before edge 1
   * - first plain register low
     - 2
   * - AXI ready outputs low (2nd ``axi_clk`` edge)
     - 4
   * - ``clk`` logic of the top in reset, east outputs zero, counters, FIFO, queue and stations
       clear
     - 5
   * - partitions in reset, generators, append buffer and pipelines clear
     - 6
   * - AXI slave samples the cleared ``clk`` side (toggles and pending requests) at an ``axi_clk``
       edge
     - 7

.. list-table:: ``axi_rst_n``, minimum 8 ``axi_clk`` cycles
   :header-rows: 1

   * - event
     - ``axi_clk`` edge, at the latest
   * - synchronizer output low
     - before edge 1
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` low
     - 2
   * - first plain register low, a commit or read-back not yet taken by the macro port cancelled
     - 2
   * - ``axi_clk`` logic in reset, ready outputs low, ``irq`` low
     - 4
   * - ``clk`` side samples the cleared AXI side
     - 5

The AXI reset needs only 6 of its 8 cycles. It keeps the same count as the core reset, so the
chip's reset sequencer can treat both alike. Before the first-accept edges a transfer can be
ignored, and a SYNC is needed after every ``rst_n`` before streams can start.

Scan and clock gating
---------------------

Every flip-flop except those of the two reset synchronizers is a scan flip-flop (``SDFH``). That
cell has only an inverted output, so a chain of odd length inverts and one of even length keeps
its polarity. The flow swaps the flip-flops after the floorplan and stitches the chains by
location after a first global placement. Each partition has 8 chains and the top 8 of its own, and
all 40 reach the top's ports on the south edge. A chain never mixes clocks. The partition's chains
hold 609 or 610 flip-flops each. In the top, chain 32 holds the 304 ``axi_clk`` flip-flops alone,
and chains 33 to 39 hold 866 or 867 ``clk`` flip-flops each (run clean-3). Release 1.2 added one flip-flop to chain 34 by its ECO (see ECO 1); since release 1.3 ``clear_seen`` is stitched by location with the others. Shift runs at 5 ns on
every clock with ``scan_en`` high.

``scan_en`` is low in functional use and switches only between shift and capture cycles, both on
the 5 ns shift clocks. Both levels therefore hold it at 0 by case analysis in ``func`` and time it
as an input in ``shift`` (1.0 ns at the top's port, 1.4 ns at the partition's pin after the top's
enable tree), so every path from it is timed under the clock at which it switches. Timed at speed
in ``func``, it set the partition's worst setup path at the SRAM enables, which are clocked early
on purpose. The flow builds the enable trees itself and repairs them with the case analysis lifted.
It then keeps their cells, as later repairs read the enable as a constant and sized a tree's root
down to the smallest buffer.

The clock gates are copied into groups of nearby registers after the chains are stitched, so a
chain stitched by location alone crossed from one gate's group to another every few registers, and
each such link took the skew between the groups as hold. Before the clock tree is built, each chain
is therefore reordered so that the registers of one gate copy follow each other, in the order in
which the chain first reaches the group. A chain keeps its registers, its ends and its length. In
the partition the links that needed hold buffers at global route fell from 279 to 74 (run
bank-hold-1). The reordering finds each chain's end by walking back from its scan output port, so
it holds when placement repair has moved the buffers on the way. Before, it looked for the buffer
that stitching put there, and the top's chains 33, 36, 37 and 39, whose buffer repair had removed,
kept their location order (run clean-3). In run clean-4 all 40 chains follow their clock gate groups.

The plain reset registers are on the chains, so after shift they hold scan data. Both resets must
therefore be applied after shift and before functional use.

Clock gates (``ICG``, test enable on ``scan_en``) sit behind a wrapper and gate the wide data
registers: the read and append stations, the crossbar and east port registers, the append buffer
entries and the descriptor staging. A gated data register is read only under its valid, except the
east port registers, which must load zero in the first cycle without a beat.

Floorplan
---------

::

   +------------------------+--+------------------------+----+
   | u_bank0 (MX)           |ch| u_bank1 (MX)           | E  |
   | eight macros, north    |  | eight macros, north    | a  |
   | logic and pins, south  |  | logic and pins, south  | s  |
   +------------------------+--+------------------------+ t  |
   | spine: west ports, sequencer, descriptor macros,    |    |
   | AXI slave, stations, crossbar at the east end       | c  |
   +------------------------+--+------------------------+ o  |
   | u_bank2 (R0)           |ch| u_bank3 (R0)           | l  |
   | logic and pins, north  |  | logic and pins, north  |    |
   | eight macros, south    |  | eight macros, south    |    |
   +------------------------+--+------------------------+----+

A partition has its eight macros in one row along the edge away from the spine and all its pins on
the edge that faces the spine. Macros stand in facing pairs (MY and R0), so the two pin edges of a
sub-bank open onto one channel that holds its registers. The north partitions are the same abstract
mirrored about the x axis. The AXI wires run from the north edge down the channel between the two
north partitions, and the scan wires up from the south edge through the channel between the two
south partitions. The east port registers stand in a column along the east edge.

Partition size
~~~~~~~~~~~~~~

Utilization is the area of the placed standard cells, the tap cells and the macros over the core
area, as the sign-off placement check reports it. The partition is sized so that the placed design,
after placement repair and before the clock tree, is at 52%. The outline is fixed at the RTL freeze,
when only the synthesized netlist is known, and placement repair is the last stage whose cells follow
from that netlist alone. The clock tree and hold repair that come after it depend on the skew and the
corners, and add about one point (51.3% to 52.3%, run clean-4). Before the hold repair was moved to
its causes they added three (54.6%, run bank-5). The layout check therefore holds the placed
partition within two points of 52% and reports the routed figure beside it.

The width is set by the macro row. Eight macros of 16.72 um and four pair channels of 17.28 um make
a core 202.88 um wide. A pair channel is the narrowest that keeps 14 um between the macros' 1.08 um
halos, below which the tap cells are left out of its rows, and it is ten steps of the 1.728 um grid.
With a margin of 1.728 um on each side and the width rounded up to the grid, the partition is
207.36 um wide and its core 203.904 um.

The height follows from the 52%. The floorplan counts each synthesized flip-flop as the scan
flip-flop that replaces it, which gives 2,657 um2 of cells, and adds 8% for the buffers and resizing
of placement repair. With the macros' 11,236 um2 the placed design takes 14,105 um2. At 52%, less
0.4% of the core for the taps, this needs a core of 27,335 um2, or 134.7 um over the core width.
With a margin of 2.16 um (eight rows) at top and bottom and the height rounded up to the two-row
grid, the partition is 139.32 um high and its core 135.0 um. The logic band above the macros is
then 49.9 um, well over its minimum of 21.6 um for the pin registers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition
     - 207.36 x 139.32 um
   * - core
     - 203.904 x 135.0 um, 27,527 um2
   * - utilization at the floorplan
     - 51.6% (estimate)
   * - utilization, placed
     - 51.3% to 51.7% (runs bank-3 to clean-4)
   * - utilization, routed, after the clock tree and hold buffers
     - 52.3% (run clean-4)

Outline
~~~~~~~

The outline is two partitions, the plain channel and the east column side by side, and two
partition rows with the spine between them, with the partition's margins of 1.728 um and 2.16 um
around them. The spine is at least 79.92 um high, and the floorplan makes it taller only where the
outline would be more than 1.4 times as wide as it is high.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - partition
     - 207.36 x 139.32 um
   * - plain channel
     - 10.368 um
   * - east column
     - 20.736 um (12 grid steps)
   * - spine
     - 79.92 um
   * - outline
     - 449.28 x 362.88 um, west-east 1.238 times the height
   * - partition origins
     - x 1.728 and 219.456 um, y 2.16 and 221.4 um

The width is 2 x 207.36 + 10.368 + 20.736 + 2 x 1.728 = 449.28 um, and the height
2 x 139.32 + 79.92 + 2 x 2.16 = 362.88 um. The outline would reach 1.4 times its height only below
a height of 320.9 um, so the spine keeps its minimum. It would fall below 1.2 if the partition grew
taller than 145.08 um, which leaves ten steps of the two-row grid (5.4 um). The partition can take
about a fifth more synthesized cell area before the outline leaves the band.

Placement grid
~~~~~~~~~~~~~~

The one partition abstract must land on the top's tracks in all four placements. Its pins lie on
M5 on an edge that runs east-west, so only their x position matters for the tracks. Partition
origins therefore lie on a grid of 1.728 um in x, the least common multiple of the site width
(0.054 um) and the pitches of the vertical layers M1 and M3 (0.036 um), M5 (0.048 um) and M7
(0.064 um). In y they lie on a grid of two rows (0.54 um), which keeps the cell rows and their rail
order in step in the mirrored placements. The partition's own width is rounded up to the x grid and
its height to the y grid.

Channel
~~~~~~~

The plain channel must be at most 12 um wide. Because the east partitions' origin must also lie on
the 1.728 um grid, the channel is 10.368 um, six grid steps and the widest such width under 12 um.
It holds no cell rows, because a row that narrow has no room for taps. It carries about 125 AXI,
clock and reset wires from the north edge to the spine on M5 and M7 (378 tracks, 33% used), and the
81 scan wires to the south edge in the southern half.

Spine
~~~~~

Over the partitions the top has only M7, which runs north-south, so every east-west bus must run in
the spine, on M4 and M6. A spine of 79.92 um has about 1,660 M4 and 1,250 M6 tracks across its
height, about 2,910 in all.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - runs
   * - read data and stream mask
     - 4 x 260 = 1,040
     - partition pins to the crossbar
   * - append broadcast
     - 257
     - west port to all four partitions
   * - descriptor dispatch
     - up to 4 x 134 = 536
     - sequencer to the partitions
   * - descriptor staging
     - about 140
     - AXI slave to the descriptor macros
   * - error pulses, resets, scan
     - about 60
     - partitions to the counters and ports

The busiest cut lies just west of the crossbar, where all four partitions' read data converge,
about 1,050 bits or 36% of the tracks. If every bus crossed one cut the sum would be about 2,030
bits, 70%. The descriptor macros obstruct M4 over 42 um of the spine's height, which leaves about
2,040 tracks beside them. They stand as a facing pair on the spine's north side at the foot of the
plain channel, where the AXI wires arrive, so the staging to them stays short. The cut through them
is crossed by the west partitions' read data and by the append broadcast and the dispatch to the
east partitions, at most about 1,100 bits or 54% of the tracks beside them (estimate). The top's
routed cells take 4,609 um2 (run clean-4), and with the two macros they fill about 15% of the spine
and the east column, so the spine is sized by its wiring. The remaining tracks take the stations'
and crossbar's own nets and the via stacks of the supply mesh. The routed top has no router or DRC
faults (run clean-4).

The east column carries the crossbar's outputs north and south to the east port registers, 514 bits
each way. It has about 1,280 vertical tracks on M3, M5 and M7, of which they take 40%. Any overflow
moves onto M7 over the east edge of ``u_bank1`` and ``u_bank3``, which the partitions leave free
because they route only up to M6.

Bus routing
~~~~~~~~~~~

The top routes signals on M2 to M7, and the partitions fill M1 to M6 inside their outlines, so
over a partition the top has M7 alone, which runs north and south. East-west buses therefore run
in the spine on M4 and M6, with M2 under the cell rows, and rise to the partition pins on M5 and
M3. The east streams run north and south in the east column on M3, M5 and M7, and move onto M7 over
the east edge of ``u_bank1`` and ``u_bank3`` where the column is full. The AXI wires run down the
channel on M5 and M7.

.. list-table::
   :header-rows: 1

   * - layer in the spine (79.92 um)
     - pitch
     - tracks
     - taken by the supply
     - left
   * - M4, east-west
     - 48 nm
     - 1,665
     - about 300, the via stacks from the rails to the mesh
     - about 1,365
   * - M6, east-west
     - 64 nm
     - 1,248
     - about 170, under the top's M6 straps
     - about 1,080

The read data and stream masks cross the busiest cut, west of the crossbar, on about 1,050 tracks,
43% of the 2,440 left. A free track beside every bit would take 86% and leave too little for the
append broadcast (257 bits), the descriptor dispatch (up to 536) and the staging (about 140). Only
the long runs are spaced: each net of the read data whose pins span 50 um or more keeps a free track
beside it by a rule of twice the spacing, 2,140 of its 2,147 such nets on the routed layout of run
release-1.3. The rule names the east streams' drivers as well, but their long runs keep little of
it: a net to an output port counts only its driver's pin, and the global route's repair splits the
others with buffers into new nets, which take no rule, so 2 of their 730 long runs had it in run
release-1.3. Given to all of them, ports counted and the rule given again after the repair (run
r22), the spacing overflowed the global route by 112 tracks at 102 gcell edges: the east column
cannot hold the streams at twice the spacing, and they are held by the sizing below instead.
With 1,680 spaced nets (run r14) the global route used 25% of M4 and 28% of M6 over the die, with 30
gcell edges over their capacity, all with free tracks, and detailed routing took about five
minutes where it had taken under one. The resets, from their ports through the buffers to the synchronizers, and the
clock lines from the trunk to the partitions are spaced as well. The clock ports' own nets are not:
spaced, their extraction by the flow and by sign-off differed by 8.8 ps on ``axi_clk``.

The router's repair has a rule of its own against crosstalk. It buffers every net into or over a
hardened block until its edges are sharper than 71.3 ps, and nets ahead of set and reset pins
against glitches, which in release 1.2 put 6,872 buffers into the top (4,093 on the read data, 871
on the append broadcast, 598 on the east streams). No limit of the specification or of sign-off
asks for it, and since release 1.3 it is off at both levels. Repair keeps the limits of slew,
capacitance and fanout and the timing, and the coupling is held by the routing above and the
sizing below.

The coupling is bounded in two ways. A net whose glitch acts without a clock edge, a reset or a
clock line, keeps a free track beside it. On a data bus every bit settles before the capture edge,
so a neighbour can only move its edges: against it, its coupling capacitance counts twice, and with
it not at all. The bound is that the top meets its timing with the coupling of its extracted wires
doubled at the slow corner for setup, and left out at the fast corner for hold
(``make coupling-timing``). The share of coupling in each bus's capacitance is the figure that the
routing moves (``make coupling``). The run records give both before and after.

Repair for the plain extraction leaves weak drivers on long coupled wires, where doubling the
coupling costs most: in run release-1.3 an INVx1 drove 54 um of an east stream on M7, 8.3 fF of its
12.2 fF coupling, and the path to ``st_key0_data[32]`` met by 69.1 ps as extracted and missed by
59.8 ps with the coupling doubled. The top's flow therefore routes twice. On the first pass's
routed layout it times the slow corner with the extracted coupling doubled, and gives the slowest
stage of each path under 90 ps one size larger, of the same function, threshold voltage and kind,
while that gains time at the path's end; the sizes are made on a copy of the global route, and the
layout is routed in detail again from there (the Makefile's second pass, ``flow/coupling_*.tcl``).
The 90 ps cover the flow's extraction, which reads doubled coupling more kindly than sign-off's, and
the paths that the second route moves. The pass resizes cells and adds none, 318 in release 1.3
and 252 in release 1.4. Sized on the routed layout and routed again in place, the sized cells' nets
had left the detailed router diverging, and aims of 60 and 120 ps did worse at sign-off (run record
coupling-bound-1). With the pass release 1.3 missed the bound by 3.9 ps at one endpoint, a read data
bit behind two INVx1 rebuffers, against 59.8 ps at 31 endpoints before it (run release-1.3c). On
release 1.4's layout the bound is met by 0.6 ps for setup and 2.6 ps for hold (runs release-1.4
and release-1.4a), a thin margin that any change of the top's layout can take.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a change after tape-out can be made on the metal layers
alone. The spares are placed with the logic, tied off, and kept from every later edit of the flow.
An ECO connects them by wires and leaves every base layer as it was.

Kinds
^^^^^

The kinds are those that a small change to the AXI slave, the sequencer, a station or the append
buffer needs: inversion and repeaters of two strengths, the two-input gates, the and-or terms into
which an enable or a mask is added, a selector, a comparison and a register bit. The library has no
two-input multiplexer, so a selector is an AO22 with an inverter on its select. Every kind is LVT.
A change lengthens the paths that it touches by the wires to and from the spare, and the LVT cells
drive those wires fastest, at a leakage that the power figures state.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a cluster
     - added in a dense cluster
     - serves
   * - inverter
     - INVx1, INVx3
     - 2, 1
     - 2, 0
     - a polarity, a select's complement, a drive for a longer new wire
   * - buffer
     - BUFx2, BUFx4
     - 1, 1
     - 0, 0
     - a repeater behind a weak driver, a hold delay
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2, 2
     - 1, 1
     - any two-input function with the inverters
   * - AND2, OR2
     - AND2x2, OR2x2
     - 1, 1
     - 0, 0
     - gating or masking a signal in one cell
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 1, 1
     - 1, 1
     - a term added to or removed from an existing condition
   * - selector
     - AO22x1
     - 1
     - 0
     - a two-way selection, with an inverter
   * - XOR2
     - XOR2x1
     - 1
     - 0
     - a comparison, or a polarity that a signal chooses
   * - flip-flop
     - DFFHQNx1
     - 1
     - 0
     - a new state bit or a pipeline stage
   * - tie low
     - TIELOx1
     - 2
     - 1
     - holds the spare inputs, at most 16 each
   * - tie high
     - TIEHIx1
     - 1
     - 0
     - a constant one for a change, its output open

A cluster holds 16 logic cells and three tie cells, 19 cells and 1.8 um2. A dense cluster adds six
cells of the kinds that a change uses most often and a third tie-low cell, 26 cells in all.

Reach
^^^^^

The reach R of a level is the longest distance, along the axes, from any logic cell (taps, fill,
decaps, tie cells and the spares themselves aside) to the nearest spare of each kind. R is set by
what a change can afford. A spare at distance R from the place of a change adds a wire of R from the
old driver to the spare and one of R back to the old load, on M2 to M4, where an ECO routes. The
table gives that added delay at the slow corner with the sign-off derate of 5%, for a NAND2x1 spare
between an inverter of the kind named and an AO221 input, from the kit's slow tables with the input
edges that the wires give (``make spare-reach``). The wires are taken at 36 ohm/um and 0.25 fF/um,
the platform's M3 resistance and a capacitance that covers a neighbour that doubles its coupling.

.. list-table::
   :header-rows: 1

   * - old driver
     - R = 10 um
     - R = 18 um
     - R = 22 um
     - R = 40 um
   * - INVx1, LVT
     - 62 ps
     - 101 ps
     - 120 ps
     - 207 ps
   * - INVx1, RVT
     - 68 ps
     - 111 ps
     - 132 ps
     - 231 ps
   * - INVxp67, RVT
     - 83 ps
     - 136 ps
     - 163 ps
     - 284 ps
   * - INVxp33, RVT
     - 123 ps
     - 205 ps
     - 247 ps
     - 443 ps

The paths that an ECO would touch end at the registers of the named units. On release 1.3's
routed layout (run release-1.3c, the flow's extraction at the slow corner, ``make spare-slack``) the
tenth percentile of their setup slack is:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - registers
     - worst
     - tenth percentile
   * - partition
     - append buffer, head pointer
     - 7
     - 71.9 ps
     - 71.9 ps
   * - partition
     - append buffer, entry state
     - 28
     - 160.5 ps
     - 180.1 ps
   * - partition
     - append buffer, entries
     - 1,862
     - 370.5 ps
     - 548.5 ps
   * - partition
     - append generator
     - 171
     - 89.8 ps
     - 196.7 ps
   * - partition
     - read generator
     - 179
     - 77.4 ps
     - 150.9 ps
   * - partition
     - read select
     - 276
     - 124.6 ps
     - 173.8 ps
   * - partition
     - sub-bank registers
     - 2,092
     - 97.7 ps
     - 143.4 ps
   * - top
     - error counters
     - 206
     - 121.4 ps
     - 162.5 ps
   * - top
     - west port
     - 270
     - 87.1 ps
     - 194.1 ps
   * - top
     - crossbar
     - 1,028
     - 155.5 ps
     - 199.9 ps
   * - top
     - sequencer
     - 1,170
     - 58.9 ps
     - 222.9 ps
   * - top
     - AXI slave
     - 300
     - 144.1 ps
     - 260.3 ps

In the partition R is 18 um: behind an x1 driver a spare at that distance costs at most 111 ps,
which fits nine endpoints in ten of every unit, the sub-banks' 143.4 ps the tightest. At the top R is
22 um: 132 ps fits the error counters' 162.5 ps less the top's repair margin of 15 ps. Behind a
driver weaker than x1 the change puts a BUFx4 or INVx3 spare next to the driver, which then drives
the wire, since an INVxp33 at R costs 205 ps in the partition and 247 ps at the top. Closer than
these figures lie the append buffer's head pointer (seven registers, 71.9 to 83.4 ps) and the worst
paths of each unit: a change there takes a spare nearer than R, or gives back slack elsewhere, and
the ECO's own timing decides. The grids below give a reach of about 16.4 um in the partition and
19.9 um at the top (run spare-2), so that an ECO can take spares and leave every kind within R.

Placement and counts
^^^^^^^^^^^^^^^^^^^^

The spares are placed after global placement, when the logic's positions are known, and before
placement repair and legalization. The core is divided into square tiles from its lower left
corner, 15.552 um in the partition and 19.008 um at the top, so that a cluster lies within R of every
logic cell with room for the cluster's own extent. Every tile that holds standard cells gets one
cluster at the centre of those cells, two rows wide. A tile with free rows and no cells yet gets a
cluster at the centre of its free rows, because placement repair later puts buffers there (the
east column's long runs took buffers in tiles that held no cells at global placement, run spare-1).
A tile whose cell count is at least twice the median of the occupied tiles gets a dense cluster, so
the spares follow the logic's density. In the partition the grid covers the logic band along the
pin edge, which holds the address generators, the read select and the pin registers, and the four
pair channels between the macros, which hold the sub-bank registers and the append buffer. At the
top it covers the spine with the stations, the crossbar, the sequencer and the descriptor macros'
logic, the AXI slave at the foot of the north channel, and the east column. Tiles that hold only
macros or partitions get no cluster.

.. list-table::
   :header-rows: 1

   * - kind
     - partition (each of four)
     - top
     - partition, 1.25 GHz
     - top, 1.25 GHz
   * - clusters, in tiles without cells yet, dense
     - 108, 18, 36
     - 177, 60, 47
     - 174, 32, 47
     - 371, 149, 86
   * - INVx1 / INVx3
     - 288 / 108
     - 448 / 177
     - 442 / 174
     - 914 / 371
   * - BUFx2 / BUFx4
     - 108 / 108
     - 177 / 177
     - 174 / 174
     - 371 / 371
   * - NAND2x1 / NOR2x1
     - 252 / 252
     - 401 / 401
     - 395 / 395
     - 828 / 828
   * - AND2x2 / OR2x2
     - 108 / 108
     - 177 / 177
     - 174 / 174
     - 371 / 371
   * - AOI21x1 / OAI21x1
     - 144 / 144
     - 224 / 224
     - 221 / 221
     - 457 / 457
   * - AO22x1 / XOR2x1
     - 108 / 108
     - 177 / 177
     - 174 / 174
     - 371 / 371
   * - DFFHQNx1
     - 108
     - 177
     - 174
     - 371
   * - TIELOx1 / TIEHIx1
     - 252 / 108
     - 401 / 177
     - 395 / 174
     - 828 / 371
   * - cells, all kinds
     - 2,304
     - 3,692
     - 3,635
     - 7,651
   * - reach, largest of any kind
     - 16.4 um (R = 18 um)
     - 20.0 um (R = 22 um)
     - 12.9 um (R = 13 um)
     - 14.0 um (R = 15 um)

The partitions' counts and reaches are those of run spare-2 and, at 1.25 GHz, of run grade-3; the
tops' are those of release 1.6's layouts (run release-1.6). The 1.25 GHz grade's grids are
12.096 um at both levels. The clusters follow the placement, so the tops' counts move with each
placement: release 1.5's tops had 179 clusters, 44 of them dense, and 3,709 spares (1.25 GHz: 375,
85 and 7,720), and release 1.4's top 46 dense tiles and 3,723 spares. The spare check holds each
level of each grade to its counts. The spares take 216 um2 of a partition's core, 0.8 points of
utilization, and 348 um2 at the top. About one cell in seven of the partition and one in
seven of the top's own cells is a spare, but they are small and their inputs are static.

Connection
^^^^^^^^^^

Every spare input is held low by a TIELOx1 of its cluster, never by a rail, and every output is
open. The spare cells and their tie nets are kept from placement repair, timing and hold repair,
the top's coupling pass and the clock trim, which edit only cells that they may touch. The spares
are placed after the scan chains are stitched, so none is on a chain, and a flip-flop that an ECO
takes into use is not scanned.

A spare flip-flop's clock pin is tied low like its data pin. A clocked spare would draw about 1 uW
of internal and clock power at the workload (a DFFHQNx1 with static data, from the kit's tables),
which the power target, release 1.3's figure plus the spares' leakage, does not allow, and the tree
builder stops on a register that it may not edit. An ECO that takes a spare flip-flop joins its
clock pin to the nearest leaf net of the wanted clock by a short branch on M2 to M4. That adds one
sink to a built tree, which the ECO's frozen table names, and the ECO checks skew and hold on it.
Any spare flip-flop can so serve either clock at the top.

Spare check
^^^^^^^^^^^

``make check-spares`` reads the routed layout of each level and fails where a spare input is not
on a tie cell, a spare is on a scan chain, a kind's reach exceeds R or a kind's count is below the
plan. After an ECO it names the spares that were taken into use, which are no longer spares, and
judges the reach and counts of those that are left against the plan less the ones used.

Power grid
----------

Each partition routes up to M6 and has its supply pins on M6. The top routes signals up to M7 and
carries its supply mesh on M8 and M9. M7 straps over the partitions cross the partitions' M6 straps
and join them to M8 at every crossing. The top is fed at bump sites on M9, each a pad-wide source
area, which the integration notes place.

The static IR drop may reach 2.5% per rail, shared between the levels because their drops add. The
partition gets 0.5% and the top 2.0%. Inside a partition every M6 strap is fed wherever an M7 strap
crosses it, so current travels only a few micrometres on M6 and on the cell rails. The top carries
the current of all 34 macros through M9 and M8 from bump sites tens of micrometres apart, so it
needs the larger share.

The partition's drop was 0.81% at first, against a hand estimate of 0.2%. The rows of the SRAM
pair channels start 1.08 um past the macros, where the nearest M5 strap had no rail to meet, so a
clock buffer at a row end drew its current along the M1 and M2 rails from a strap up to 5 um away.
Each channel edge whose first M5 strap lies more than 1.2 um into the rows now gets a strap pair
0.2 um inside them. The drop is then 0.40% (2.8 mV), within the partition's share (run bank-5),
and 0.33% (2.3 mV) in run clean-4. That run puts 57.7 mW of the partition's 66.6 mW at the workload
in the SRAMs, above the 32 mW that the estimate of 4 mW per macro gives.

The macros alone draw about 1.9 W/mm2 in their rows (32 mW on about 203 x 84 um), well above the
block average. The M8 and M9 mesh is sized for 2.5 W/mm2 everywhere, which covers the registers
beside the macros.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - strap pitch, one VDD and one VSS strap, M8 and M9
     - 8.64 um (108 tracks, 16 rows)
   * - strap width
     - 1.728 um, 20% of each layer for each net
   * - M8 and M9 sheet resistance
     - about 0.36 ohm/sq (the platform's extraction rules give 8.9 ohm/um for a 0.04 um M9 wire)
   * - M7 straps over the partitions
     - every 5.4 um (run top-6)
   * - bump sites of one net
     - 16 um square, on a 43.2 um grid (five strap pitches), VSS offset by 4.32 um in x and
       21.6 um in y (run top-6)
   * - first hand estimate of the mesh drop, 69.12 um sites
     - about 7.0 mV (1.1%)
   * - sign-off drop at the top, run clean-4
     - 1.54% VDD, 1.75% VSS (12.3 mV)

The first estimate took a sheet of 1.8 ohm/sq per direction (0.36 ohm/sq over the 20% fill)
drawing 4.0 uA/um2 around each bump site, each site feeding a disc of the same area as a 69.12 um
cell. It left out the partitions' M6 straps, which carry their current to the nearest M7 crossing.
With M7 every 21.6 um and sites every 69.12 um, sign-off computed 5.66% at the partitions (run
top-5). M7 every 5.4 um and sites every 43.2 um brought it to 1.83% (run top-6).
The straps stay just under 1.805 um, the width from which the kit demands at least two cuts in the
vias that reach them. The sign-off check runs at the typical corner, where the same power gives a
lower percentage.

The drops of the two levels add to 1.82% on VDD and 2.08% on VSS (``make check-ir``, run
clean-4). The power behind them rests on the SRAMs' typical-only views and the estimated macro power,
so the drop figures are estimates.

Latency budget of the farthest bank
-----------------------------------

The farthest read path starts at the westmost sub-bank of a west partition and ends at the east port
register at the far end of the east edge. The table gives the longest wire of each stage on the
estimated outline, and a hand estimate of its delay at the slow corner. It assumes about 80 ps per
100 um of buffered M4 or M6, 90 ps clock-to-output and 30 ps setup for the flip-flops, and the
27 ps uncertainty. The figures are the plan's estimates, made on an outline smaller than the one
that was built.

.. list-table::
   :header-rows: 1

   * - stage
     - from, to
     - wire (um)
     - logic
     - delay (ps)
   * - s to s + 1
     - macro to read-data register
     - 15
     - macro read, 218 ps plus 10%
     - 310
   * - s + 1 to s + 2
     - read-data register to partition output register
     - 225
     - 4:1 read select
     - 380
   * - s + 2 to s + 3
     - partition output register to read station
     - 155
     -
     - 270
   * - s + 3 to s + 4
     - read station to crossbar register
     - 115
     -
     - 240
   * - s + 4 to s + 5
     - crossbar register to east port register
     - 170
     - 4:1 select with priority
     - 370

No stage uses more than about 43% of the 888.9 ps cycle by this estimate, so L = 5 left room for
detours and for the placed wire lengths. The routed layouts kept L = 5 with no added station. They
meet 888.9 ps at the slow corner with 61.7 ps to spare in the partition and 91.8 ps in the top (run
clean-4). The netlist latency bench measures L = 5 on the final netlists of that run for every
partition and sub-bank.

The append path is shorter in stages but carries more logic. Its critical stage is t + 2 to t + 3,
from the partition input register through the collision compare and the write-data select to the
write register beside the farthest sub-bank, about 230 um and about 500 ps (estimate). In the first
placed partition the append generator's address walk and the write-data registers of one sub-bank
were the worst paths, with 48.6 ps to spare (run bank-1). Since the scan ports got their own
budget, the scan enable sets the worst paths. In the routed partition of run bank-4 they ran from
the scan enable to the clock gates' test enable, at 13 ps. With the SRAMs clocked ahead of their
registers, the partition's worst setup path ran from ``scan_en`` to an SRAM's chip enable, which
is held low in ``shift``, at 8.6 ps (run clean-3). ``scan_en`` is now timed in ``shift`` alone (see
Scan and clock gating), and in run clean-4 the worst setup paths have 61.7 ps in the partition and
91.8 ps at the top.

Speed grades
------------

The unit is built in two speed grades from the same RTL and bench, in the same outline, with the
same pins and pin order at both levels and the partition in the same four placements. The grade sets
the core period, which the constraints read (``CORE_PERIOD``, in ps), the macro power estimates,
the sign-off configurations and the build folders. ``make GRADE=1250`` builds the faster grade, and
``make signoff`` builds and signs off both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - ``axi_clk``
     - shift
     - macro power estimates, 256x128 / 256x64
     - configurations
   * - 1.125 GHz
     - 888.9 ps
     - 1,777.8 ps
     - 5 ns
     - 4.0 / 2.0 mW
     - ``kvsu_bank``, ``kvsu``
   * - 1.25 GHz
     - 800 ps
     - 1,600 ps
     - 5 ns
     - 4.45 / 2.23 mW
     - ``kvsu_bank_1250``, ``kvsu_1250``

The port budgets of the top keep their figures in ns at both grades, since the neighbours' paths
do not shorten with the unit's clock. The uncertainties, the derates, the hold margins of 6 ps and
the drop shares (0.5% for the partition, 2.0% for the top, 2.5% summed) are the same. The faster
grade takes its cycle from the unit's own share: an AXI input path has 1,600 - 890 ps where it had
1,777.8 - 890 ps.

Release 1.4 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's layouts were read at 800 ps before any layout was built for the grade (run record
trial-800). Flat setup fails by 35.7 ps at 30 endpoints, and hold is unchanged at +6.6 ps. Every
``clk`` path loses 88.9 ps, and paths from the AXI inputs lose 177.8 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - worst setup at 800 ps
     - worst path: stages, cells LVT / RVT / SLVT, wire share
     - cause
   * - AXI slave
     - -35.7 ps
     - ``s_axi_wvalid`` to ``write_fault``: 23 stages (20 buffers), 0 / 3 / 20, 9%
     - the input budget of 890 ps is now 56% of ``axi_clk``, and the port drives three hold
       buffers (168 ps) and a fanout tree
   * - append walk
     - -33.3 ps
     - page address to address: 15 stages, 0 / 15 / 0, 0.2%
     - logic depth in RVT (a carry chain of seven full adders); in LVT the path meets by 22.4 ps
   * - east stream ports
     - -13.4 ps
     - ``u_east`` data to ``st_val1_data``: 3 stages, 1 / 2 / 0, 9%
     - the output budget of 400 ps stays, and the wires run the length of the east column
   * - append buffer
     - -7.1 ps
     - stored address to head: 12 stages, 0 / 12 / 0, 0.6%
     - logic depth in RVT; in LVT it meets by 35.7 ps
   * - sequencer
     - -4.5 ps
     - sync load to ``lead_ok``: 22 stages, 5 / 5 / 12, 6%
     - logic depth, mostly SLVT already
   * - read walk
     - -4.5 ps
     - group address to address: 14 stages, 0 / 14 / 0, 0.1%
     - logic depth in RVT; in LVT it meets by 38.6 ps

The SRAMs are not the cause: paths from the sub-bank macros meet by 485.5 ps and from the
descriptor macros by 147.3 ps. Between the levels and the clocks every path meets at 800 ps, the
least being ``axi_clk`` to ``clk`` at +11.7 ps. The coupling bound misses by 163.3 ps at 800 ps: the
east streams by 63.8 ps, the read data by 34.2 ps, and the AXI inputs, which set the worst figure,
by their budget. Most misses are logic depth in RVT cells, which the flow's repair can mend by
threshold voltage and size, since the layouts of release 1.4 were repaired to 888.9 ps only.

Plan
~~~~

The grade is built by the 1.125 GHz grade's flow with the grade's period, and with the changes
below, each in the grade's settings (``flow/kvsu_bank_1250/config.mk``, ``flow/kvsu_1250/config.mk``)
unless it serves both grades.

Synthesis
  Synthesis reads the period from the constraints, so the netlists are made for 800 ps. The first
  layout run of the grade (run grade-1, with the 1.125 GHz settings) synthesized 12,760 cells in the
  partition and 16,062 at the top, within 0.3% of the 1.125 GHz netlists, and its estimate met
  800 ps in both.

Threshold voltages
  The cells are LVT, RVT and SLVT as at 1.125 GHz. Repair changes a cell's flavour only on a path
  that misses, and takes LVT before SLVT, so SLVT goes only where LVT is not enough. In run grade-1
  SLVT was 4.1% of the partition's cells and 8.4% of the top's own, against the specification's
  32%. The layout check reads the share at each level.

Coupling bound of the buses
  The bound is timed as at 1.125 GHz: the top meets setup with its extracted coupling doubled at the
  slow corner and hold with it left out at the fast one. In run grade-1 the bound missed by 53.7 ps
  for setup (a scan input's long wire to ``u_bank3``, a chain hop into a read station, the AXI read
  data and the append broadcast) and by 2.2 ps for hold, after the second routing pass had sized 356
  cells. The fix comes before routing. The misses lie on long nets (half of the scan input's delay
  is wire) and on a path between ``clk`` and ``axi_clk``, whose trees share no cell, so each
  coupled tree net counts twice against the path. The scan inputs' nets, the append broadcast's
  long runs, the clock trees' nets above the leaves and the roots' delay chains therefore keep a
  free track beside them, as the read data and the resets already do. The leaves stay at the usual
  spacing: spaced, one of them went round on M7, its registers' clock edge reached 80 ps against
  the 60 ps limit, and the top's skew grew to 96 ps (run grade-3). The delay chain of ``axi_clk``'s
  root, left unspaced in run grade-3, put its crossing registers 144 ps behind ``clk``'s with the
  coupling doubled. A first attempt had the router's repairs count the late edges
  that switching neighbours give each net from placement on, at the bound's factor of 2. Its global
  route asked for up to 214% of the tracks near the crossbar and the bound read -312.5 ps before
  the second pass (run coupling-estimate-1), so it was dropped. A third attempt raises drivers
  before global routing: where a spaced net, or a net on the chain of a scan or command port, spans
  100 um or more, its buffer or inverter below x6 becomes the x6 of its threshold voltage. With the
  spacing alone the bound read -47.6 ps before the second pass, behind an x2 inverter on a scan
  input's 105 um run (run grade-4); with the inputs' drivers raised the scan inputs left the misses
  and the worst was -55.0 ps at a scan output's port buffer (run grade-6), and with the outputs'
  raised too -35.0 ps (run grade-7). The misses left before the pass lie on the east streams' key
  data and the read stations' beat data, behind x1 inverters on short nets with the long wire
  elsewhere on the path, which the rule does not reach. The second pass stays. The run records give
  the bound on the first routed layout, which only the fixes before routing shape, beside the bound
  after the pass. On release 1.6's layout sign-off's parasitics read +8.6 ps after the pass (run
  release-1.6), against -25.8 ps on release 1.5's. The hold half is met by repairing the top's hold
  after routing
  to 12 ps in place of 6 ps: in run grade-1 the coupling of a command input's port net had
  lengthened its hold by about 8 ps, and the bound read -2.2 ps there.

Supply drop at the top
  The grade's currents are about 11% higher (74.05 mW per partition at the workload in run grade-1,
  against 66.74 mW in release 1.4). Release 1.4's top dropped 1.755% on VSS, so the grade's would
  reach about 1.95%, close to the top's share of 2.0%, and 2.02% at the power aim's 1.15. On
  release 1.4's drop map the worst points are the four partitions (12.3 mV at ``u_bank2``), fed
  through the M7 straps from the M8 and M9 mesh, against 5.3 mV in the spine. The straps cannot
  widen by more than 4% before their vias need two cuts, and the bump sites are the chip's, so the
  M8 pitch shrinks. ``scripts/grid_drop.tcl`` (``make grid-drop``) solves the top's grid on the
  grade's floorplan, fed at the bump sites' points with the instance powers of a sign-off run. It
  reads 1.658% where sign-off reads 1.75% on the same layout, as it takes M8 and M9 at the
  extraction rules' resistance and leaves out some power, so it serves to compare grids. With run
  grade-4's power the drop at ``u_bank2`` is 1.842% at 8.64 um, 1.567% at 5.76 um and 1.442% at
  4.32 um. At 4.32 um the straps of the two nets stand 0.432 um apart, where the router's rules ask
  1.0 um between wires over 1 um wide, and run grade-4 left 164 router markers on M8 that the
  sign-off decks do not hold. Straps under 1 um wide at 4.32 um would keep the narrow rule but drop
  1.722%. The pitch is therefore 5.76 um, which leaves 1.152 um between straps. M9 keeps its pitch,
  so the feed points stay on its straps. The 1.125 GHz grade keeps its grid.

Hold
  Hold is repaired at the fast corner after every change of size and flavour, to 6 ps at both
  levels, on extracted wires after detailed routing, with the clock ports driven as the constraints
  drive them. The scan enable's paths, which the functional constraints hold at 0, are repaired
  again with the enable free: in a rebuild of the 1.125 GHz top the enable missed hold into a
  descriptor SRAM's chip enable by 58 ps in shift (run grade-1125-1). This change serves both grades.

Clock balance
  The balance after the tree adds to each mean clock arrival what the routed layout adds over its
  estimate (``CLOCK_GROWTH``), and these figures are the grade's own. Derived from run grade-4, with
  M8 straps every 4.32 um, they were 76 ps for ``clk`` and 97 ps for ``axi_clk`` at the slow corner;
  with straps every 5.76 um the trees grew 41 and 18 ps (run grade-6), so ``axi_clk`` came 45 ps
  before ``clk``, which the trim after routing closed at the slow corner only. The grade's figures
  come from run grade-6. The same tree grew 14 ps on ``clk`` in another routing (run grade-5): the
  roots' delay chains stand at the foot of the channel between ``u_bank0`` and ``u_bank1``, where
  global routing overflows, and a detour of a root net moves every register of its clock. The AXI
  inputs' hold buffer chains stand at their loads rather than at their pins for the same reason, as
  two of a chain's nets were routed 297 um long there and missed setup by 47.8 ps (run grade-5).
  Routed, the partitions came 21.3 / 19.6 ps after ``clk``'s registers at the slow / fast corner
  after the trim (run release-1.6), so the grade's trim may also take out a root delay buffer and
  swap the trees' roots (under Clock trees), and its repair after routing holds the partition
  inputs and the outputs as flat timing times them (under Repair margins).

Partition inputs
  The partition's minimum input delays are derived again on the grade's top, as the earliest flat
  arrival at each group of pins with the delay at 0, less 6 ps. On the top of run grade-1 that gives
  8 ps for the append inputs, 10 ps for the read descriptors, 13 ps for the append descriptors,
  16 ps for the reset and 34 ps for the scan inputs, each below the 1.125 GHz figure. The
  partition's constraints take the grade's figures, and the budgets manual gives both. The figures
  are read again on the grade's final top, and the partition is rebuilt once if they fall.

Spares
  The spare plan keeps its kinds and clusters, with the reach derived again from the grade's slack
  (``make spare-slack`` on run grade-1). The tightest tenth percentile in the partition is the append
  buffer's entry state, 85.2 ps, which an x1 driver meets at 13 um (84 ps). At the top it is the west
  port's 113.9 ps, which less the repair margin of 15 ps allows 15 um (95 ps). The grids shrink
  with the reach, to 12.096 um at both levels (at the top a grid of 13.824 um left a reach of
  16.8 um in run grade-2), and the spare check reads the grade's reach. At 1.125 GHz the reach came out about 0.9 um above the tile, which would
  leave the partition almost no room, so the reach is measured on the grade's layout, and the
  partition's grid falls to 10.368 um if it exceeds 13 um. The grade's counts stand in the table
  under Spare cells. On the top of run grade-2 the west port's tenth percentile read 105.4 ps,
  which would allow only 14 um: the figure moves by some 10 ps from one layout to the next, and the
  reach stays at 15 um, so an ECO at the edge of the reach there may need a nearer spare.

Coupling between the levels
  ``make coupling-levels`` places the partition's routed wires into a copy of the routed top in
  its four placements, extracts the whole, and times both levels flat on it against each level
  extracted alone. It runs on the grade's layouts.

The aims are power at the workload at most 1.15 times the 1.125 GHz grade's of the same release run,
the register means of ``clk`` and ``axi_clk`` within 8 ps at both corners, crossing hold of at least
6 ps, the coupling bound met, and the top's repair cells and hold buffers tabled by kind beside the
1.125 GHz grade's.

RTL freeze
----------

The RTL is frozen at commit ``b664a95``, which folds ECO 2 (below) into ``rtl/``, ``tb/``,
``model/`` and the interface manual, so that IRQ_STATUS reads the masked status. It is the last
commit that changes ``rtl/``. The freeze before it was at commit ``d3c1bf9``, which folded ECO 1
(below) in the same way, so that the error counters clear at the first ``clk`` edge of a clear
only. The first freeze was at commit ``e4b968c``, at which all ten runs
of the testbench passed on the RTL in the simulator. Every layout since then
is built from the frozen RTL. Both levels pass the sign-off command in run clean-1 (commit
``02fd80b``) and in run clean-3, a clean checkout of commit ``e5be830`` that carries the
partition's hold repair at its causes. In run clean-3 the testbench, now with the ``reset_sweep``
run, passes all eleven runs, flat timing meets setup and hold in both modes and the project's own
checks pass. Release 1.1 changes only the layout, the constraints and the checks; in its closing
run clean-4 the bench, the netlist simulations, flat timing and the own checks pass again.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen value
     - measured in
   * - read latency L
     - 5 cycles, every partition and sub-bank
     - the latency report (final netlists), the ``workload`` bench run (spread 0)
   * - dispatch delay D
     - 6 cycles
     - the latency report
   * - append visibility
     - 5 cycles
     - the latency report, the ``workload`` bench run
   * - LEAD_MIN
     - 7 cycles
     - the ``starts`` bench run
   * - ``APPEND_DEPTH``
     - 7
     - the ``collide`` bench run
   * - standard cells, ``kvsu_bank``
     - 12,742 synthesized, 15,987 routed
     - run clean-4
   * - standard cells, ``kvsu``
     - 15,986 synthesized, 31,241 routed
     - run clean-4
   * - partition
     - 207.36 x 139.32 um at 52% placed utilization (51.3%)
     - runs bank-3 to bank-5, clean-3, clean-4
   * - outline
     - 449.28 x 362.88 um, west-east 1.238 times the height
     - runs top-4 to clean-4
   * - plain channel
     - 10.368 um
     - runs top-4 to clean-4

The partition size and the outline follow from 52% partition utilization as derived under Partition
size and Outline, and the outline stays within 1.2 to 1.4 with plain channels under 12 um. They
hold while the synthesized partition grows by less than about a fifth of its cell area.

After the freeze the RTL changes only for a reason given by a report, a row of the design review
or a failing test, and the commit that changes it names that reason. Release 1.2 changed it only
through the ECO patch of ECO 1, which make applied to a copy of the sources, with ``rtl/`` and
``tb/`` as at commit e4b968c. Release 1.3 carries the patched RTL, model and bench as the design of
record, and the bench's ``clear`` run is one of the top's sign-off runs. Release 1.4 made ECO 2 in
the same way, as a patch applied to a copy, and release 1.5 carries it in the RTL, model, bench and
interface manual (``eco/eco2.patch`` of commit 123cd8a applied), with the bench's ``irq_status`` run among the top's
sign-off runs in place of the second random seed, since the sign-off command takes twelve runs at
most. The sign-off command's lock holds ``rtl/`` and ``tb/``.

ECO 1: error counter clear
--------------------------

Release 1.2 changes how a write clears an error counter, and it was made as an ECO on the routed
top of release 1.1. This section keeps the ECO as release 1.2 made it. Since release 1.3 the change
is part of the RTL (RTL freeze), and the ECO flow below starts from the current release's routed
top. In release 1.2 the RTL, bench, scripts and layouts of release 1.1 stayed as they were, so that
make rebuilt that release exactly, and the RTL, model and bench changes were one patch
(``eco/eco1.patch`` at commit 31abc67), which make applied to a copy of the sources. The behaviour is given in the
interface manual, AXI4-Lite slave, Error counters. Releases 1.0 and 1.1 clear a counter at both
``clk`` edges that see the one ``axi_clk`` cycle of the clear, so an event registered at the first
of them is lost.

Changed logic
~~~~~~~~~~~~~

A clear reaches the counters as ``error_clear[i]``, an ``axi_clk`` register that is high for one
``axi_clk`` cycle, so it is seen at two ``clk`` edges, c and c + 1. A new ``clk`` register,
``clear_seen``, holds the OR of the twelve clear levels of the cycle before. A counter clears only
where its clear is high and ``clear_seen`` is low, which is edge c alone. At edge c + 1 the counter
adds the event registered at edge c as usual. Saturation, the step register and ``irq`` are
unchanged.

A fix without a register would load the counter with the step register at both edges of the
clear. The final count is then the same, but between edges c and c + 1 the counter holds the
events registered at edge c - 1, which the clear must remove. A read at that moment returns them,
and ``irq`` rises for one ``axi_clk`` cycle although every unmasked counter is zero. Release 1.1
shows zero there, so the register is needed to change nothing else.

One register serves all twelve counters because two clears are at least three ``axi_clk`` cycles
apart. When both handshakes of a write have completed at ``axi_clk`` edge b, its clear is set at
edge b + 1. The B handshake can come at edge b + 2 at the earliest, the ready outputs rise there,
and the next write completes its handshakes at edge b + 3, so its clear is set at edge b + 4. So
``clear_seen`` is low again at the first edge of every clear. The register
follows the clear levels in reset too, and needs no reset of its own, because a counter in reset
is cleared anyway.

``clear_seen`` is a scan flop like every other register of the top. The ECO puts it into the
chain after the nearest counter register on its clock leaf. That is chain 34, which grows from 866
to 867 flip-flops and now inverts (scan shift check of runs release-1.1 and release-1.2). The scan shift check traces the chains from the netlist and
follows both.

Patch
~~~~~

The ECO synthesizes the patched RTL with the release's synthesis settings and compares that netlist
with the routed top of release 1.1. Nets are paired by simulation: each register output, macro
output and input port gets 256 random bits from its name, each gate computes its Liberty function,
and a pair must also have the same sources. The registers whose next state differs are the 192
counter registers, and ``clear_seen`` is added. For each counter the comparison finds one routed
net, the counter's clear condition, whose loads lead to that counter's registers alone and whose
replacement by a net of the patched netlist gives all sixteen registers their patched function.
The new logic then drives that net, which keeps its buffers and wires.

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - ``clear_seen`` (SDFHx1)
     - 1 added
   * - OR of the twelve clears into ``clear_seen`` (AND4, two AND5, an inverter)
     - 4 added
   * - clear condition of each counter (inverter, AO21, inverter)
     - 36 added
   * - old clear gates of the counters (AND2)
     - 12 removed
   * - buffers on the inputs of the old clear gates (fifteen hold buffers, one slew buffer)
     - 16 removed

Before the patch is brought in, the planned netlist is simulated again, and each of the 193
registers must compute its patched function, or the ECO stops. The sign-off command then proves the
final netlist against the patched synthesis and against the patched RTL.

The new cells go into the spine beside the cells they connect to. Each starts at the mean place of
its nets, with nets of more than eight pins (resets, the output of ``clear_seen``) left out, and is
legalized with every start cell locked. Fill cells and decaps within 1 um of a new cell give way,
and the gaps are filled again after routing. ``clear_seen`` takes the clock leaf of most counter
registers. Each net whose pins change is routed again whole, and that includes this clock leaf:
its 21 other sinks are 1 to 2 ps later than in release 1.1, as the review of the plan measured
(design review, row E5).

Timing of the new logic
~~~~~~~~~~~~~~~~~~~~~~~

The clear still crosses from ``axi_clk`` to ``clk`` as a synchronous path: ``error_clear[i]`` is
launched at an ``axi_clk`` edge and taken by the counters and by ``clear_seen`` at the next ``clk``
edge, 888.9 ps later, as in release 1.1. The patch adds two gates on that path, and the trees of
the two clocks share no cell, so the path carries full derates on both trees. ``clear_seen`` feeds
the twelve AO21 gates within ``clk``. No exception is added. The ECO's routed timing, extracted by
the flow's rules with the release's constraints, is the deciding figure for repair: the ECO repairs
only where the setup margin of 30 ps or the hold margin of 6 ps of the top, or a slew, load or
fanout limit, is missed, because repair elsewhere would pad and rebuffer paths that the release
signed off.

Frozen design
~~~~~~~~~~~~~

The ECO's sign-off configuration keeps, against release 1.1's routed top, the ports, the pin shapes
and their order on each edge, the die and core, the clock tree and the placement, so that the
integration views of the top change only inside the spine. It keeps the supply layers above the
signal layers (V7, M8, V8 and M9), which the ECO's routing does not reach. Its exceptions are the
added register, a new sink of the clock tree, and the twelve clear gates and sixteen buffers that
the patch removes. Fill cells and decaps are not counted. The clock tree is kept as cells, places
and sinks; the rerouted leaf above is not one of its changes.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The targets follow from the patch's own count, with an allowance for repair, which runs only where
a margin is missed. No allowance is given for removed cells, as every start cell that the ECO
removes must be named in the frozen table.

.. list-table::
   :header-rows: 1

   * - figure
     - patch
     - allowance
     - target
   * - cells added
     - 41
     - 52 buffers, four on each of the 13 paths of the new logic (12 counters and ``clear_seen``)
     - 93 at most
   * - cells removed
     - 28
     - none
     - 28 at most
   * - cells resized
     - 0
     - one driver on each of the 13 paths of the new logic
     - 13 at most
   * - cells moved
     - 0
     - none, as every start cell is locked
     - 0
   * - nets rerouted
     - 75 nets whose pins change
     - as many neighbours that the router may move
     - 150 at most

Results
~~~~~~~

In run release-1.2 the ECO added 41 cells, removed 28, resized and moved none, and routed 82 nets
again, within every target. The extracted timing of the routed ECO met the release's margins
(setup 41.4 ps, hold 9.5 ps), so no repair ran. At sign-off the top's worst setup path, +53.2 ps,
runs from the core reset register into a new AO21, and its worst hold path, +5.2 ps, is the new
crossing from ``error_clear[10]`` into ``clear_seen``. The router gives that crossing 18.1 ps.
Release 1.2 put the difference down to the clock ports' modelled driver, which sign-off's reports
show as 35.5 ps on ``clk`` and 24.7 ps on ``axi_clk`` at the fast corner against 7.4 and 6.5 ps in
the router's. Measured again for release 1.3, the router and sign-off give the driver the same
delay on the same parasitics (6.3 ps on ``clk``), and sign-off's report line for the port holds the
140 um wire down the channel as well. The difference lay in the wires: the flow's extraction left
out the resistance of the vias, and the clock roots were balanced at the slow corner alone, which
left ``axi_clk`` 17.0 ps ahead of ``clk`` at the fast corner as sign-off reads them (Clock trees). The path is met at sign-off and in
flat timing, but below the margin of 6 ps as sign-off reads it. Power at the workload is 298.18 mW
before and after. The run record eco-1 gives the paths and what failed on the way.

ECO flow
~~~~~~~~

``make eco ECO_PATCH=FILE ECO_NAME=NAME`` runs the stages below, each a script under ``flow/eco``
that finds its objects by query and saves a database, under ``build/NAME``. A stage runs again when
the content of its inputs changes. The start is the current release's routed top, whose DEF
checksum ``eco/start.sha256`` holds, and an ECO is signed off by ``make eco-signoff`` with a
configuration of its own under its name (designs and sign-off), as ``kvsu_eco1`` was. The flow's
bad-input cases run on a change kept as a test input, the clear at both edges of releases 1.0 and
1.1 (``tests/cases/eco_clear_both_edges.patch``): ``case-eco-start`` fails the start on a changed
DEF, ``case-eco-plan`` fails the plan's simulation when one connection is taken out, and
``case-bench-clear-both-edges`` fails the bench's ``clear`` run on that RTL. The table gives the
stages as ECO 1 ran them.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - result
   * - synthesis
     - the patched RTL with the release's synthesis settings
     - ``build/eco1/synth/kvsu.v``
   * - start
     - the routed top's DEF must have the checksum of release 1.1's layout
       (``eco/release-1.1.sha256``), or the ECO stops
     - ``build/eco1/start.txt``
   * - netlist, compare
     - changed registers and the least logic that gives them the patched functions
     - ``build/eco1/patch/plan.txt``, ``build/eco1/reports/patch.rpt``
   * - patch
     - new cells and nets, the new register on a clock leaf and a scan chain, dead logic removed
     - ``1_patch.odb``
   * - place
     - new cells legalized with every start cell locked
     - ``2_place.odb``
   * - route
     - incremental global route and detailed route of the touched nets
     - ``3_route.odb``
   * - repair
     - timing on extracted wires; repair where the release's margins are missed
     - ``4_repair.odb``
   * - fill
     - fill cells in the gaps, then the flow's final report and GDS merge
     - ``6_final.def``, ``6_final.gds``

ECO 2: masked interrupt status
------------------------------

ECO 2 changes what IRQ_STATUS reads, as a metal-only ECO on release 1.4's routed top. Bit i reads 1
only when error counter i is not zero and bit i of IRQ_MASK is 0, so the register names exactly the
causes of ``irq``. Up to release 1.3 the bit reads 1 whenever counter i is not zero. Release 1.4
makes the change on its routed top and hands off the ECO'd top (run record release-1.4a); its RTL
stays that of release 1.3, with the change in the patch. ``irq``, the counters and every other
register are unchanged. The behaviour is given in the interface manual,
AXI4-Lite slave. The RTL, model, interface manual and bench changes are one patch
(``eco/eco2.patch`` at commit 123cd8a), which make applies to a copy of the sources, and the bench gains the run
``irq_status``, which fails on the unpatched RTL. This section keeps the ECO as release 1.4 made it.
Since release 1.5 the change is part of the RTL (RTL freeze), ECO 2 has left ``make signoff``, and
release 1.4's commit (123cd8a) rebuilds it with its sign-off configuration ``kvsu_eco2``.

Changed logic
~~~~~~~~~~~~~

In the RTL the read select takes ``error_nonzero & ~irq_mask`` in place of ``error_nonzero`` for
IRQ_STATUS, which changes the next state of ``s_axi_rdata[11:0]`` alone. In the routed top a
counter's status reaches the read select as the counter's zero flag, the AND of the inverted
outputs of its 16 registers, and the mask as the inverter after the IRQ_MASK register. ``irq``
takes the same two nets, mostly inside OA33x gates, but for some bits synthesis made the OR of the
zero flag and the mask bit a net of its own, which is the complement of the masked status and can
stand in the read select in place of the zero flag with no spare (bits 1 and 11 of release 1.3,
design review S4). Every other bit needs one spare a bit that forms that OR, or the masked status at
another input of its read select, from existing nets.

Metal-only patch
~~~~~~~~~~~~~~~~

The ECO uses only what is placed: spare cells, and existing nets that carry a wanted term. Its plan
stage compares the patched netlist with the routed top by simulation, as ECO 1's did, and finds
the changed registers. The simulation drives each register or port bus with a value that is zero a
quarter of the time, between 0 and 7 a quarter of the time, one set bit among the lowest 16 a
quarter of the time and any value otherwise, so that the read decode meets IRQ_STATUS in about one
pattern in thirty and each gate of a counter's zero flag is seen deciding alone: without the single
set bits, one AND5 half of a zero flag passed for the whole flag and six plans of a test change were
refused in a row (run eco-test-1). For each changed register it tries the inputs of the gates within
four levels of its D pin that feed that register alone, where a buffer takes no level: on release
1.5's top three to five hold buffers stand before each read data register, and counted as levels
they left no place for the change (run eco-test-2). With the pin forced to 0 and to 1 it finds the
function that the pin must carry, and it looks for that function among the existing nets near the
patched logic's terms, then in one spare gate, then in a spare gate with an inverter, of the planned
kinds. It takes the nearest free spare of the kind within R of the pin, and only one whose use leaves
every kind's reach within R. A change that needs a kind that is not in reach stops the stage, which
names the kind and the pin and adds no cell. The planned netlist is simulated again against the
patched one, and then, before any wire is drawn, the patched layout's netlist is proved equal to
the synthesis of the patched RTL. Simulation alone can pass a wrong choice: in the first plan on
release 1.4's top four bits took a pin whose function matched on all 16,640 patterns, but which a
read of an error counter at one address reaches too (run release-1.4). Where the proof fails, a
comparison of each register with its namesake gives, for every register whose next state differs,
the values of the register outputs and ports behind it; each becomes one more pattern, which the
next plan must meet, for at most six plans. A proof that ends without an answer is followed by the
same comparison, and the plan goes on where it names a differing register. The sign-off command
then proves the ECO'd top equal to that synthesis and to the RTL.

Since ECO 2 is part of the RTL, the flow and its failing cases run on a test change that is kept
for them (``tests/cases/eco_status_unmasked.patch``): the four ERR_OVF bits of IRQ_STATUS ignore
the mask again, on the routed 1.125 GHz top of the current release. On release 1.6's top (run
eco-test-4) the second plan was proved, with four spares and 20 nets whose pins change, none of them
as branches. A test change is not signed off; a real change brings its own sign-off configuration.

The patch takes the chosen spares' inputs off their tie nets and joins the nets. A pin that leaves a
net takes with it the wires that led only to it, back to the nearest junction, so that the rest of
the net keeps its wires, on whatever layers they run. A pin that joins a net that keeps its wires
is routed as a branch to the nearest pin that stays on the net, and a new net is routed whole. A
wire that is left with an end that meets nothing, once the pin it led to has left, goes too, even
where its other end meets a junction. The router's session leaves out the V1 landing on the pin where
a branch ends, so that the branch can end there; where the branch ends through a cut at the same
place, the layout keeps the one cut, and a branch cut nearer to a kept one than the cut spacing
stops the stage.

Masks
~~~~~

The branches and new nets run on M2 to M4, and the wires taken off lie at the pins, so the masks
that change are M1 (the landing of a V1 via on a cell pin), V1, M2, V2, M3, V3 and M4. No mask above
M4 or its vias changes. The router works in a session in which every net with wires above M4, the
clock nets and every net away from the change are fixed as they are routed. Signal nets whose wires
all lie on M2 to M4 and pass within 10 um of a pin of the change stay routed as they are, and the
router may move them where the new wires need their tracks: with every net held, the new wires met
other nets' line ends beside the pins in the crowded read select and left violations that no route
could clear (run record eco2-1). The result is checked against the start: every other net keeps
exactly its wires, the cells and the supply wiring are unchanged, and every wire that was taken off,
added or moved lies on the masks above. The plan lists the nets whose pins change; the route adds
the neighbours that it moved, and the ECO's target is their sum on the layout that the release
repeats.

Frozen design and targets
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration (``kvsu_eco2``) takes the release's limits and holds against the
release's routed top its ports, placement, base layers (the same cells in the same places, fill
included), clock tree, pin shapes, pin order and outline. Its ``layers`` names the masks that must
stay as they were, V4 to M9: the sign-off command holds the layers that the table names, and a
test on release 1.3's top showed one M5 segment taken out failing ``layer/M5`` with ``layers =
["M5"]``, and one M2 segment taken out passing it (run frozen-layers). Its targets are no cell added,
removed, moved or resized, and no more nets routed again than the plan lists. The ECO'd top must pass
sign-off, flat timing in both modes and every own check, the spare check included.

