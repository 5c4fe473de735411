Interface
=========

This manual gives what is seen at the ports and registers of the KV-cache streaming unit ``kvsu``
and of its bank partition ``kvsu_bank``. A testbench can be written from it alone. Every figure here
is part of the specification; the derivations are in the specification manual.

Conventions
-----------

Inputs are sampled at the rising edge of their clock, and every output comes from a register that
changes just after an edge. "Edge n" is a rising ``clk`` edge. Once a SYNC command has loaded the
cycle counter, edges are numbered by the counter: the counter holds the value n during the cycle
that follows edge n. A beat "enters at edge t" when ``app_valid`` is high at edge t, and a command
enters at the edge at which ``cmd_valid`` is high.

``axi_clk`` has half the frequency of ``clk`` and its rising edges coincide with every other rising
``clk`` edge. The two clocks are synchronous.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - AXI clock, 1777.8 ps, rising edges aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI reset, active low
   * - ``app_valid``
     - in
     - 1
     - clk
     - west
     - append beat present; there is no backpressure
   * - ``app_data``
     - in
     - 256
     - clk
     - west
     - append beat
   * - ``cmd_valid``
     - in
     - 1
     - clk
     - west
     - command present
   * - ``cmd_data``
     - in
     - 16
     - clk
     - west
     - command
   * - ``st_key0_valid``, ``st_key0_data``
     - out
     - 1, 256
     - clk
     - east, north half
     - stream 0, keys of attention slice 0
   * - ``st_val0_valid``, ``st_val0_data``
     - out
     - 1, 256
     - clk
     - east, north half
     - stream 1, values of attention slice 0
   * - ``st_key1_valid``, ``st_key1_data``
     - out
     - 1, 256
     - clk
     - east, south half
     - stream 2, keys of attention slice 1
   * - ``st_val1_valid``, ``st_val1_data``
     - out
     - 1, 256
     - clk
     - east, south half
     - stream 3, values of attention slice 1
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - in/out
     -
     - axi_clk
     - north
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out
     -
     - axi_clk
     - north
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     -
     - axi_clk
     - north
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - in/out
     -
     - axi_clk
     - north
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     -
     - axi_clk
     - north
     - read data
   * - ``irq``
     - out
     - 1
     - axi_clk
     - north
     - error interrupt, a level
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 40
     - shift clock
     - south
     - chain inputs; chains 8p to 8p+7 belong to ``u_bankp``, 32 to 39 to the top
   * - ``scan_out``
     - out
     - 40
     - shift clock
     - south
     - chain outputs

The stream data outputs are zero in every cycle in which their valid is low. ``s_axi_awprot``,
``s_axi_arprot`` and ``s_axi_wstrb`` are accepted and ignored: every write writes the whole word.

Commands
--------

A command is 16 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:12]
     - opcode: 0 NOP, 1 ARM, 2 SYNC; other codes are ignored
   * - [11:8]
     - reserved, ignored
   * - [7:0]
     - operand: the descriptor index for ARM, ignored otherwise

SYNC loads the cycle counter with the SYNC_VALUE register at edge e+2, where e is the edge at which
the command enters. ARM queues the descriptor at the operand's index.

Descriptors
-----------

A descriptor is 128 bits. Word 0 of the AXI staging registers holds bits [31:0]. Bits [63:0] are
stored in descriptor macro 0 and bits [127:64] in descriptor macro 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [9:0]
     - base
     - beat address of the first beat
   * - [19:10]
     - stride0
     - address step between beats of a page
   * - [27:20]
     - count0
     - beats in a page, minus one
   * - [37:28]
     - stride1
     - address step between pages of a group
   * - [45:38]
     - count1
     - pages in a group, minus one
   * - [55:46]
     - stride2
     - address step between groups
   * - [63:56]
     - count2
     - groups, minus one
   * - [67:64]
     - mask
     - east streams that take each beat of a read stream; ignored for an append stream
   * - [69:68]
     - partition
     - bank partition 0 to 3
   * - [70]
     - kind
     - 0 read stream, 1 append stream
   * - [95:71]
     - reserved
     - written as zero, read back as written
   * - [127:96]
     - start
     - start cycle, in counter time

A stream has (count0 + 1) x (count1 + 1) x (count2 + 1) beats. Beat (g, p, b), for group g, page p
and beat b, has the beat address base + g x stride2 + p x stride1 + b x stride0, modulo 1024. The
beats come in the order of b fastest, then p, then g.

A beat address is 10 bits. Bits [1:0] select the sub-bank and bits [9:2] the row. A partition holds
1,024 beats of 256 bits. Sub-bank j holds bits [127:0] of each beat in its first macro and bits
[255:128] in its second.

Sequencer
---------

Cycle counter
~~~~~~~~~~~~~

The counter is 32 bits wide. After reset it holds zero and is unsynchronized. A SYNC command loads
it at edge e+2 and marks it synchronized; from then on it counts up by one at every edge and wraps
from 2^32 - 1 to 0. A start cycle S has passed at counter value C when (C - S) mod 2^32 is below
2^31.

ARM and the descriptor queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ARM command is written into a four-entry command FIFO at edge e+2. When the FIFO already holds
four entries in the cycle before that edge, the command is dropped and ERR_FULL counts it.

The descriptor macros have one port. In every cycle a pending AXI access takes that port (see AXI
slave). Otherwise, when the FIFO is not empty, its head is removed and its index is loaded into the
macro address register at the edge f that ends the cycle. The descriptor is registered at edge
f + 2 and written into the descriptor queue at edge f + 3. With an empty FIFO and no AXI access,
f = e + 3.

At edge f + 3 the descriptor is checked against the counter value C held in the cycle before that
edge (C = f + 2). It enters the queue only if all of these hold, and is dropped otherwise:

.. list-table::
   :header-rows: 1

   * - rule
     - counted in
   * - the counter is synchronized
     - ERR_LATE
   * - 2 <= (S - C) mod 2^32 < 2^31
     - ERR_LATE
   * - when the queue is not empty in the cycle before the edge, 1 <= (S - S_last) mod 2^32 < 2^31,
       where S_last is the start of the last accepted descriptor
     - ERR_LATE
   * - the queue holds fewer than 8 entries in the cycle before the edge
     - ERR_FULL

The first failing rule in the table decides the counter. The minimum command lead follows: with
an empty FIFO and no AXI access, an ARM that enters at edge e is accepted when its start is at
least e + 7 (LEAD_MIN = 7). Starts must strictly increase in the order of the ARM commands, so the
queue head always has the earliest start. The order rule binds only while the last accepted stream
is queued. Once it has started, the lead rule keeps every later start after it, so no idle time
between two streams can block the sequencer.

Start and dispatch
~~~~~~~~~~~~~~~~~~

The queue head starts in the cycle in which the counter equals its start cycle S. It is dispatched
to its partition's read or append generator. At most one stream starts in a cycle.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - counter equals S
     - S
   * - dispatch register
     - S + 1
   * - spine station
     - S + 2
   * - partition descriptor register (``rdesc_*`` or ``adesc_*`` sampled)
     - S + 3

SYNC and the queue
~~~~~~~~~~~~~~~~~~

At the edge at which SYNC loads the counter, the queue is emptied. A stream that matched its start
in the cycle before that edge is still dispatched. A descriptor that reaches the queue at that edge
is checked against the old counter. One that fails a rule counts under that rule, and one that
passes is dropped and counts in ERR_FLUSH. ERR_FLUSH counts one for each SYNC that drops a stream,
queued or arriving at its edge. The command FIFO is kept, and its commands are checked against the
new counter.

Read streams
------------

The read dispatch delay is D = 6 and the read latency is L = 5. Beat i of a read stream that starts
at S is scheduled at edge s = S + 6 + i, the edge at which its sub-bank's macros sample the
address. Its data is in the east port register at edge s + 5, so the valid output of each stream
in its mask is high in the cycle after edge S + 11 + i.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - read generator issues beat i
     - S + 4 + i
   * - address register beside the macro
     - s - 1
   * - macro samples the address
     - s
   * - read data register beside the macro
     - s + 1
   * - partition output register (``rd_valid``, ``rd_data``)
     - s + 2
   * - spine station
     - s + 3
   * - crossbar register
     - s + 4
   * - east port register
     - s + 5

Every partition and every sub-bank has the same figures. A read returns the content of the beat
address at edge s: every write by the macro at edge s - 1 or earlier.

A read stream B is accepted when the last beat of the previous accepted read stream on the same
partition is scheduled before B's first beat. Otherwise B is dropped and the partition pulses
``err_busy``, which ERR_BUSY of that partition counts. When the previous stream's last beat is
scheduled at s_B - 1, the two streams follow with no gap.

Crossbar
~~~~~~~~

Stream k (0 ``key0``, 1 ``val0``, 2 ``key1``, 3 ``val1``) takes the beat of the partition whose
``rd_valid[k]`` is high. One beat can go to several streams. When two or more partitions carry a
beat for the same stream in one cycle, the lowest partition number wins and ERR_XBAR counts one for
that cycle. An east port register that has no beat loads zero.

Append streams
--------------

An append beat that enters at edge t is written by its macro at edge t + 4, unless it is buffered.
A read scheduled at t + 5 or later returns it (append visibility 5 cycles).

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - west port register
     - t
   * - spine station, ``app_valid`` and ``app_data`` at the partitions
     - t + 1
   * - partition input register
     - t + 2
   * - write register beside the macro, after the collision compare
     - t + 3
   * - macro writes
     - t + 4

An append stream that starts at S takes the first beats that enter at edge S + 2 or later, one
address per beat, until it has all its beats. A beat that enters while no append stream is active
on a partition is ignored there without an error. Every partition sees every beat, so several
partitions can take the same beat.

An append stream B is accepted when the previous accepted append stream on the same partition has
taken all its beats from beats that entered before edge S_B + 2. Otherwise B is dropped and the
partition pulses ``err_busy``.

Collisions and the append buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat that enters at t meets, in the cycle after edge t + 2, the read beat scheduled at t + 4.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - no read at t + 4, or a read of another sub-bank
     - written at t + 4; every buffered entry with the same beat address is cancelled
   * - a read of the same sub-bank at t + 4, and fewer than APPEND_DEPTH entries buffered
     - the beat enters the append buffer
   * - a read of the same sub-bank at t + 4, and APPEND_DEPTH entries buffered
     - the beat is dropped, ``err_overflow`` pulses and ERR_OVF of that partition counts one
   * - a sub-bank that at edge u is neither read nor written by a direct append, with a buffered
       entry
     - its oldest buffered entry is written at u; several sub-banks can retire in one cycle
   * - a read of a beat address whose append is still buffered
     - returns the old content; there is no forwarding
   * - two buffered entries with one beat address
     - both retire, oldest first, so the newer data remains

The buffer count used for the overflow decision is the count held at the start of the cycle. An
entry that its macro writes at edge u, or that a direct write at edge u cancels, still counts for
the beat whose direct write would be at u, and no longer for the beat at u + 1. APPEND_DEPTH is 7,
the value in its accepted range of 4 to 7 that brings the partition nearest its planned size.

A partition pulses ``err_busy`` for one cycle from edge S + 4 of the dropped stream, and
``err_overflow`` for one cycle from edge t + 3 of the dropped beat.

AXI4-Lite slave
---------------

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000 to 0x000C
     - DESC_WORD0 to DESC_WORD3
     - RW
     - 0
     - descriptor staging, word n holds bits [32n+31:32n]
   * - 0x0010
     - DESC_COMMIT
     - W
     -
     - writes the staged descriptor to the index in bits [7:0]; reads as 0
   * - 0x0014
     - SYNC_VALUE
     - RW
     - 0
     - value that SYNC loads into the counter
   * - 0x0018
     - IRQ_MASK
     - RW
     - 0
     - bits [11:0]; a set bit masks that counter from ``irq``
   * - 0x001C
     - IRQ_STATUS
     - R
     - 0
     - bit i is set when error counter i is not zero and bit i of IRQ_MASK is 0
   * - 0x0040 + 4i, i = 0 to 11
     - ERR_COUNT[i]
     - R, W clears
     - 0
     - error counters, 16 bits, saturating at 0xFFFF
   * - 0x1000 to 0x1FFF
     - DESC_READ
     - R
     -
     - word [3:2] of the stored descriptor at index [11:4], read from the macros

.. list-table:: Error counters
   :header-rows: 1

   * - i
     - name
     - counts
   * - 0 to 3
     - ERR_OVF[p]
     - append beats dropped by partition p's full buffer
   * - 4 to 7
     - ERR_BUSY[p]
     - streams dropped because partition p's generator was busy
   * - 8
     - ERR_LATE
     - ARM commands dropped as unsynchronized, late, or out of order
   * - 9
     - ERR_FULL
     - ARM commands dropped at a full command FIFO or a full queue
   * - 10
     - ERR_FLUSH
     - SYNC commands that dropped a stream, queued or arriving at the SYNC's edge
   * - 11
     - ERR_XBAR
     - cycles in which two partitions sent a beat to one stream

Any other address answers SLVERR; a read of it returns zero and a write changes nothing. A write
to a read-only register answers OKAY and changes nothing, and a read of DESC_COMMIT returns zero.
Address bits [1:0] are ignored. Reserved bits read as zero. ``irq`` is high when any counter that
is not masked is not zero, at most two ``axi_clk`` cycles after the count or the mask changes, and
IRQ_STATUS names those counters.

Error counters
~~~~~~~~~~~~~~

The counters count in ``clk``. Each event is registered at one ``clk`` edge, given below, and the
counter includes it from the next edge. ERR_FULL can register two events at one edge, one for a
command dropped at the FIFO and one for a descriptor dropped at the queue. A counter stops at
0xFFFF.

.. list-table::
   :header-rows: 1

   * - counter
     - event registered at edge
   * - ERR_OVF[p]
     - t + 4 of the dropped beat (``err_overflow`` of partition p is high in the cycle before)
   * - ERR_BUSY[p]
     - S + 5 of the dropped stream (``err_busy`` of partition p is high in the cycle before)
   * - ERR_LATE
     - f + 3 of the dropped descriptor
   * - ERR_FULL
     - e + 2 of a command dropped at the FIFO, f + 3 of a descriptor dropped at the queue
   * - ERR_FLUSH
     - e + 2 of the SYNC command, the edge at which it loads the counter
   * - ERR_XBAR
     - s + 4 of the clashing beats, the edge at which the crossbar register takes them

A write to ERR_COUNT[i] takes effect at the ``axi_clk`` edge b + 1, where b is the edge of the
write in the handshake table below. Let c be the first ``clk`` edge after that ``axi_clk`` edge
(it lies between ``axi_clk`` edges b + 1 and b + 2). After the write the counter holds exactly
the events registered at edge c and later. Every event registered before edge c is cleared, and
none from edge c on is lost or counted twice, whatever the count of events at edges c, c + 1 and
after. A read of ERR_COUNT[i] whose address handshake is at ``axi_clk`` edge r returns the counter
with every event registered up to and including the ``clk`` edge that coincides with ``axi_clk``
edge r. A read of a counter whose clear takes effect at edge b + 1 = r therefore returns zero.

A write to DESC_WORDn, SYNC_VALUE or IRQ_MASK takes effect at ``axi_clk`` edge b + 1. A read whose
address handshake is at edge r returns the value in effect at edge r, so a read at r = b returns the
old value. SYNC loads the SYNC_VALUE held in the ``clk`` cycle before edge e + 2. The two cycles
allowed to ``irq`` after a mask change count from edge b + 1. A read of IRQ_MASK or IRQ_STATUS whose
address handshake is at ``axi_clk`` edge r uses the mask in effect at edge r. A read at edge b + 1
or later sees the new mask, so a read whose address handshake is at or after the write's B handshake
always sees it, and a read at edge b or earlier sees the old mask. Bit i of IRQ_STATUS is 1 when a
read of ERR_COUNT[i] at the same edge r would return a count that is not zero and bit i of the mask
in effect at edge r is 0.

Releases 1.0 and 1.1 cleared the counter at edges c and c + 1, so the events registered at edge c
were lost. Releases up to 1.3 set bit i of IRQ_STATUS whenever counter i was not zero, whatever the
mask.

Handshakes and timing
~~~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time, and each channel's ready and valid come straight
from ``axi_clk`` registers. Edges in this table are ``axi_clk`` edges, and its response edges hold
for every address, SLVERR included.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - write, once both the address and the data handshakes have completed (at edge b)
     - ``s_axi_bvalid`` high from edge b + 1, or from b + 3 for DESC_COMMIT
   * - read, address handshake at edge r
     - ``s_axi_rvalid`` high from edge r + 1, or from r + 4 for DESC_READ
   * - ready after a response
     - ``s_axi_awready`` and ``s_axi_wready`` rise at the edge of the B handshake, ``s_axi_arready``
       at the edge of the R handshake

A commit or a read-back sets a pending request in ``clk``, which takes the descriptor macro port
ahead of any command fetch. The request loads the macro's address register at the 4th ``clk`` edge
after the ``clk`` edge at ``axi_clk`` edge b of the write (edge r of the read), and a fetch that
would load it at that edge waits in the command FIFO for one cycle. The port serves one access at
each edge, a commit before a read-back before a fetch. When a commit and a read-back want it at one
edge, the read-back loads the address register at the next edge and is still answered at r + 4. An
access sees every commit that loaded the address register before it, so a read-back or fetch after
a commit of its index returns the new descriptor.

Reset
-----

Each reset is asserted asynchronously and released synchronously. The synchronizer output is
passed through plain registers before it resets any logic, so the assertion also reaches the
logic on a clock edge. ``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception, as AXI requires
them low during reset: they are cleared straight from the synchronizer. All SRAM contents survive
either reset.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_n`` (clk domain)
     - ``axi_rst_n`` (AXI domain)
   * - minimum low time
     - 8 ``clk`` cycles
     - 8 ``axi_clk`` cycles
   * - what it clears
     - counter (to zero, unsynchronized), command FIFO, queue, generators, append buffer
       (buffered beats are lost uncounted), pipelines, east outputs (zero), error counters
     - staging registers, SYNC_VALUE, IRQ_MASK, the slave's channels, ``irq``
   * - entry into reset
     - the clk logic keeps running for three edges after ``rst_n`` falls and is in reset from the
       4th, or from the 5th when ``rst_n`` falls within a register's setup time before an edge;
       every east output is zero in the cycle after the edge that follows
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the 1st ``axi_clk`` edge after
       ``axi_rst_n`` falls, or from the 2nd when it falls within a register's setup time before an
       edge, and stay low while it is low. The rest of the AXI logic is in reset from the 3rd
       edge, or from the 4th.
   * - first edge at which a transfer is certainly accepted after release
     - ``app_*`` and ``cmd_*``: the 7th ``clk`` edge after ``rst_n`` rises; AXI: a valid presented
       at the 7th ``axi_clk`` edge after ``rst_n`` rises is accepted there
     - AXI: a valid presented at the 7th ``axi_clk`` edge after ``axi_rst_n`` rises is accepted
       there
   * - effect on the other domain
     - AXI ready outputs are low from the 2nd ``axi_clk`` edge after ``rst_n`` falls, before the
       clk logic enters reset, while ``rst_n`` is low, and high again by the first-accept edge
       above at the latest; an accepted access to the clk domain (DESC_COMMIT,
       DESC_READ, ERR_COUNT, IRQ_STATUS) that is not finished when the core reset is seen is answered
       with SLVERR, and a read returns zero. A write to DESC_COMMIT or ERR_COUNT that has completed
       its address or its data handshake when the core reset is seen is answered SLVERR and has no
       effect, even when its other handshake comes after the release.
     - a commit or read-back not yet taken by the macro port is cancelled; streams, appends and
       counters go on

Both resets together clear both domains, and the later of the two first-accept edges applies to AXI.
Between ``rst_n`` falling and the 5th edge after it, the east outputs are not specified, and an
append or command that enters there may be lost. Each first-accept edge includes one cycle for the
synchronizer, which can resolve in either of two cycles. An append or command that enters at one of
the first five ``clk`` edges after ``rst_n`` rises is ignored, one at the 6th is taken only when the
synchronizer resolves at once, and every one from the 7th is taken. A SYNC is needed after every
``rst_n`` before streams can start.

Bank partition ports
--------------------

``kvsu_bank`` has only ``clk``. Its ``rst_n`` is a synchronous, active-low input driven by a top
register; the partition registers it once before use. When the partition samples ``rst_n`` low at an
edge, ``rd_valid``, ``rd_data``, ``err_overflow`` and ``err_busy`` are zero after the next edge. All
its pins lie on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``app_valid``, ``app_data``
     - in
     - 1, 256
     - append beat, from the top's spine station (edge t + 1)
   * - ``rdesc_valid``, ``rdesc_data``
     - in
     - 1, 68
     - read descriptor, descriptor bits [67:0], at edge S + 2
   * - ``adesc_valid``, ``adesc_data``
     - in
     - 1, 64
     - append descriptor, descriptor bits [63:0], at edge S + 2
   * - ``rd_valid``, ``rd_data``
     - out
     - 4, 256
     - read beat and its stream mask, from the partition output register (edge s + 2); data is
       zero when no bit of ``rd_valid`` is set
   * - ``err_overflow``, ``err_busy``
     - out
     - 1, 1
     - one-cycle error pulses, from registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan; ``scan_out`` is zero until the chains are stitched

The edges in the table are those at which the top's register drives the port. The partition
samples ``app_*`` at t + 2 and the descriptors at S + 3.

Scan
----

In shift mode every clock runs at 5 ns and ``scan_en`` is high. Every flip-flop but the reset
synchronizers' is on a chain. The scan flip-flop has only an inverted output, so a chain of odd
length inverts and one of even length keeps its polarity; the netlist gives each chain's length. The
SRAM wrappers hold chip enable low while ``scan_en`` is high, so shifting never reads or writes a
macro. Both resets must be applied after shifting and before functional use.