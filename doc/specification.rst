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
   * - cells, estimated before synthesis
     - about 24,000 per partition and 16,000 in the top, 112,000 in all
   * - macros
     - 32 ``fakeram_256x128`` in the partitions, 2 ``fakeram_256x64`` in the top

The cell counts are estimates. Synthesis settings alone move them by up to half, and the limits
allow twice the estimate at each level.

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
     - ``APPEND_DEPTH`` = 6 entries of beat address and data, the collision compare, and per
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
     - a column along the east edge, one register beside each pin, loading zero in every cycle
       without a beat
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
     - east column, beside the pin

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
them is timed, and there is no synchronizer on data. The two trees are balanced to each other at
the registers that exchange data. A signal from ``clk`` to ``axi_clk`` is a level or a toggle held
for at least two ``clk`` cycles, because ``axi_clk`` samples only every other ``clk`` edge.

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
     - 400 ps each way, every port registered on both sides
   * - threshold voltage mix
     - LVT unrestricted, SLVT at most 32% of cells

Every AXI output comes straight from an ``axi_clk`` register, so that the 890 ps output budget is
spent only on the clock tree, the register and the wire from the foot of the channel to the north
edge.

Resets
------

Each reset is asserted asynchronously and released synchronously. It clears the two flip-flops of
its synchronizer at once, and the synchronizer output then passes through plain registers before it
resets any logic, so the logic sees the assertion on a clock edge as well. This keeps an SRAM write
from being torn between its address and its enable. The plain registers also resolve a
synchronizer output that falls close to an edge.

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
     - two flip-flops on ``clk``
     - one on ``clk``, then one on ``axi_clk``
     - the ``axi_clk`` logic

The AXI reset is synchronized on ``clk``, whose edges include every ``axi_clk`` edge. Released on
the faster clock, the AXI logic leaves reset in time to accept a transfer at the fifth ``axi_clk``
edge after ``axi_rst_n`` rises, even when the synchronizer resolves a cycle late. A two-flop
synchronizer on ``axi_clk`` followed by a plain register would reach only the sixth edge. The first
plain register of the core reset is also read by the AXI slave, which drops its ready outputs at
the next ``axi_clk`` edge, one ``clk`` edge or more before the ``clk`` logic enters reset.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum length covers the last event that the reset must reach while its pin is still low,
with one cycle to spare. A testbench can then check every register at its reset value before the
pin rises. Edges are counted from the first edge after the pin falls, and the worst case assumes
that each register fed by an asynchronous change resolves one edge late.

.. list-table:: ``rst_n``, minimum 8 ``clk`` cycles
   :header-rows: 1

   * - event
     - ``clk`` edge, at the latest
   * - synchronizer output low
     - before edge 1
   * - first plain register low
     - 2
   * - AXI ready outputs low (next ``axi_clk`` edge)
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
   * - ``axi_clk`` plain register low, a commit or read-back not yet taken by the macro port
       cancelled
     - 2
   * - ``axi_clk`` logic in reset, ready outputs low, ``irq`` low
     - 3
   * - ``clk`` side samples the cleared AXI side
     - 4

The AXI reset needs only 4 of its 8 cycles. It keeps the same count as the core reset, so the
chip's reset sequencer can treat both alike. Before the first accepted edges that the interface
manual gives, a transfer can be ignored, and a SYNC is needed after every ``rst_n`` before streams
can start.

Scan and clock gating
---------------------

Every flip-flop except those of the two reset synchronizers is a scan flip-flop (``SDFH``). That
cell has only an inverted output, so the chains invert. The flow swaps the flip-flops after the
floorplan and stitches the chains by location after a first global placement. Each partition has
8 chains and the top 8 of its own, and all 40 reach the top's ports on the south edge. Shift runs
at 5 ns on every clock with ``scan_en`` high.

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

Utilization is the standard-cell area, before scan, taps and repair, over the core area less the
macros, and the partition is sized at 52%. The eight macros take 11,236 um2. An estimated 24,000
cells at about 0.17 um2 each take about 4,080 um2, which needs 7,850 um2 at 52%. The core is then
about 19,100 um2.

The partition's aspect (width over height) is 1.64. This gives a core of about 177 x 108 um and,
with the margins and the grid rounding below, a partition of about 181.4 x 112.3 um. The macro row
takes 133.8 um of the core width, which leaves four pair channels of about 11 um. A sub-bank's own
registers and write-data select need about 6.5 um of channel at 52% (estimate), and the rest takes
part of the generators and buffer logic.

These figures are estimates. The partition is sized again from its synthesized netlist, and the
outline is fixed at RTL freeze.

Outline
~~~~~~~

The outline width is twice the partition width plus the channel and the east column, and its height
is twice the partition height plus the spine.

.. list-table::
   :header-rows: 1

   * - item
     - figure (estimate)
   * - partition
     - 181.4 x 112.3 um
   * - channel
     - 10.368 um
   * - east column
     - 20 um
   * - spine
     - 79.92 um
   * - outline
     - 393.3 x 304.6 um, width over height 1.29

The requirement is a width of 1.2 to 1.4 times the height. At the aspect of 1.64 the outline stays
inside that band from the narrowest partition that still holds the macro row (about 165 um wide)
up to about five times the estimated cell area, so the freeze does not depend on the estimate being
close.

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
the 1.728 um grid, the channel is 10.368 um (six grid steps). It carries about 125 AXI, clock and
reset wires from the north edge to the spine on M5 and M7 (378 tracks, 33% used), and the 81 scan
wires to the south edge in the southern half.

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
2,040 tracks beside them, so they stand at the west end, where only the append broadcast, the
commands and the staging pass (about 420 bits, 20%). The spine's cells (the top's 16,000 cells and
the two macros) fill only about 14% of its area, so the spine is sized by its wiring. The
remaining tracks take the stations' and crossbar's own nets and the via stacks of the supply mesh.

The east column carries the crossbar's outputs north and south to the east port registers, 514 bits
each way. It has about 1,280 vertical tracks on M3, M5 and M7, of which they take 40%. Any overflow
moves onto M7 over the east edge of ``u_bank1`` and ``u_bank3``, which the partitions leave free
because they route only up to M6.

Power grid
----------

Each partition routes up to M6 and has its supply pins on M6. The top routes signals up to M7 and
carries its supply mesh on M8 and M9. M7 straps over the partitions cross the partitions' M6 straps
and join them to M8 at every crossing. The top is fed at bump sites on M9, each a pad-wide source
area, which the integration notes place.

The static IR drop may reach 2.5% per rail, shared between the levels because their drops add. The
partition gets 0.5% and the top 2.0%. Inside a partition every M6 strap is fed wherever an M7 strap
crosses it, so current travels only a few micrometres on M6 and on the cell rails, and a hand
estimate gives about 1 mV (0.2%). The top carries the current of all 34 macros through M9 and M8
from bump sites tens of micrometres apart, so it needs the larger share.

The macros alone draw about 2.2 W/mm2 in their rows (32 mW on about 177 x 84 um), well above the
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
   * - bump sites of one net
     - 16 um square, on a 69.12 um grid (eight strap pitches)
   * - mesh drop at 2.5 W/mm2, 0.63 V
     - about 7.0 mV (1.1%), estimate
   * - left for vias, M7 straps and uneven load
     - about 5.6 mV (0.9%)

The mesh drop comes from a sheet of 1.8 ohm/sq per direction (0.36 ohm/sq over the 20% fill)
drawing 4.0 uA/um2 around each bump site. Each site feeds a disc of the same area as its 69.12 um
cell, from a contact about 13 um across, the two straps of its net under the pad in each layer.
The straps stay just under 1.805 um, the width from which the kit demands at least two cuts in the
vias that reach them. The sign-off check runs at the typical corner, where the same power gives a
lower percentage.

Latency budget of the farthest bank
-----------------------------------

The farthest read path starts at the westmost sub-bank of a west partition and ends at the east port
register at the far end of the east edge. The table gives the longest wire of each stage on the
estimated outline, and a hand estimate of its delay at the slow corner. It assumes about 80 ps per
100 um of buffered M4 or M6, 90 ps clock-to-output and 30 ps setup for the flip-flops, and the
27 ps uncertainty. These are planning figures until the placed partition has been timed.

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

No stage uses more than about 43% of the 888.9 ps cycle. L = 5 therefore leaves room for detours
and for the placed wire lengths, and the ceiling of 12 cycles leaves seven more stations should the
placed timing need them.

The append path is shorter in stages but carries more logic. Its critical stage is t + 2 to t + 3,
from the partition input register through the collision compare and the write-data select to the
write register beside the farthest sub-bank, about 230 um and about 500 ps. In the partition the
descriptor-to-address path of the generators is the other likely critical path.
