trial-800: release 1.4's layouts read at the 1.25 GHz grade
============================================================

The 1.25 GHz grade runs ``clk`` at 800 ps and ``axi_clk`` at 1,600 ps on the RTL, outline and pins
of release 1.4, which is signed off at 888.9 ps. This run reads where the layouts of run
release-1.4a (commit 123cd8a, sign-off netlists and parasitics of ``kvsu_bank`` and of the base top
``kvsu``) fail at 800 ps, before any layout is built for the grade. Nothing was rebuilt: flat timing
and ``make grade-reading`` ran on that run's sign-off files with ``GRADE=1250`` (``CORE_PERIOD=800``),
and again with ``GRADE=1125`` for comparison. ``make grade-reading`` reads both levels flat (the
partition's netlist and SPEF under each of ``u_bank0`` to ``u_bank3``), setup at SS and hold at FF in
the functional mode, and groups the endpoints by the instance path of their register, macro or port.
Every endpoint must fall under a unit. It also reads the coupling bound of the specification (Bus
routing) in the same way: the top alone, its partitions as their views, the coupling doubled at SS.

At 888.9 ps the reading agrees with sign-off: flat setup +55.6 ps and hold +6.6 ps (flat timing and
the reading alike), and the coupling bound +0.6 ps setup and +2.6 ps hold (``make coupling-timing``
and the reading alike), as in run release-1.4a.

At 800 ps flat setup fails by 35.7 ps at 30 endpoints (total -306.9 ps), in six units. Hold is
unchanged at +6.6 ps, and shift mode still meets (+919.7 / +6.6 ps).

.. code-block:: text

   flat timing func SS: worst setup slack -35.7 ps
   FAIL flat timing func SS: setup slack is negative
   flat timing func FF: worst hold slack 6.6 ps
   flat timing shift SS: worst setup slack 919.7 ps
   flat timing shift FF: worst hold slack 6.6 ps
   grade reading SS at 800 ps: 60480 endpoints read, worst setup slack -35.7 ps
   grade reading FF at 800 ps: 60476 endpoints read, worst hold slack 6.6 ps
   coupling timing func SS, coupling x2: worst setup slack -163.3 ps
   FAIL coupling timing: setup missed by 163.3 ps with coupling x2
   coupling timing func FF, coupling x0: worst hold slack 2.6 ps

Units
-----

Endpoints are timed pins (the D and SI pins of the scan flip-flops, the macros' inputs, the clock
gates' enables and the ports). The partition's rows add up its four placements.

.. list-table:: Setup at SS, flat, ps
   :header-rows: 1

   * - level
     - unit
     - endpoints
     - worst at 888.9
     - worst at 800
     - failing at 800
     - total negative at 800
   * - kvsu
     - ``u_axi`` (AXI slave)
     - 616
     - +142.1
     - -35.7
     - 4
     - -73.5
   * - kvsu_bank
     - ``u_append_gen.u_walk`` (append walk)
     - 848
     - +55.6
     - -33.3
     - 4
     - -133.3
   * - kvsu
     - ``st_*`` (east stream ports)
     - 1,028
     - +75.5
     - -13.4
     - 9
     - -47.2
   * - kvsu_bank
     - ``u_append_buffer``
     - 16,360
     - +81.8
     - -7.1
     - 8
     - -30.3
   * - kvsu
     - ``u_sequencer``
     - 2,651
     - +84.4
     - -4.5
     - 1
     - -4.5
   * - kvsu_bank
     - ``u_read_gen.u_walk`` (read walk)
     - 848
     - +84.4
     - -4.5
     - 4
     - -18.1
   * - kvsu_bank
     - ``g_subbank`` (sub-banks)
     - 22,176
     - +101.6
     - +12.7
     - 0
     - 0
   * - kvsu
     - ``u_west``, ``scan_out*``
     - 540, 40
     - +109.7
     - +20.8
     - 0
     - 0
   * - kvsu_bank
     - ``u_read_select``
     - 2,336
     - +110.6
     - +21.7
     - 0
     - 0
   * - kvsu
     - ``u_errors``
     - 423
     - +127.6
     - +38.7
     - 0
     - 0
   * - kvsu
     - ``g_station*.u_read`` (read stations)
     - 2,208
     - +139.1
     - +50.2
     - 0
     - 0
   * - kvsu
     - ``u_crossbar``
     - 2,184
     - +186.9
     - +98.0
     - 0
     - 0
   * - kvsu
     - ``g_station*.u_append``, ``g_station*.u_desc``
     - 2,184, 608
     - +200.4, +209.2
     - +111.5, +120.3
     - 0
     - 0
   * - kvsu
     - ``u_east``
     - 2,184
     - +248.7
     - +159.8
     - 0
     - 0

The rest meet by more than 170 ps at 800 ps: the partition's ``u_read_gen``, ``u_append_gen``,
``beat_*``, ``err_busy`` and ``rst_n_q``, and the top's ``u_reset``, ``s_axi_*`` and ``irq``. Hold at
FF is the same at both periods, the least +6.6 ps (read stations) and no unit below +6.8 ps else.

Worst paths at 800 ps
---------------------

Stages are the cells on the data path after the launching register or port. Wire share is the
part of the data path's delay (from the launch clock pin, or from the port) in interconnect arcs;
the delay that a wire's load adds to its driver counts as cell delay.

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - stages (buffers and inverters)
     - LVT / RVT / SLVT
     - wire share
   * - -35.7
     - ``s_axi_wvalid`` (port)
     - ``u_axi.write_fault``
     - 23 (20)
     - 0 / 3 / 20
     - 9.1%
   * - -33.3
     - ``u_append_gen.u_walk.page_address[0]``
     - ``u_append_gen.u_walk.address[9]``
     - 15 (2)
     - 0 / 15 / 0
     - 0.2%
   * - -13.4
     - ``u_east.g_stream[3].data[138]``
     - ``st_val1_data[138]``
     - 3 (3)
     - 1 / 2 / 0
     - 8.6%
   * - -7.1
     - ``u_append_buffer.g_entry[5].stored_address[0]``
     - ``u_append_buffer.head[4]``
     - 12 (3)
     - 0 / 12 / 0
     - 0.6%
   * - -6.2
     - ``u_east.g_stream[0].data[46]``
     - ``st_key0_data[46]``
     - 3 (3)
     - 0 / 2 / 1
     - 16.6%
   * - -4.5
     - ``u_sequencer.sync_load``
     - ``u_sequencer.u_queue.lead_ok``
     - 22 (6)
     - 5 / 5 / 12
     - 6.4%
   * - -4.5
     - ``u_read_gen.u_walk.group_address[1]``
     - ``u_read_gen.u_walk.address[9]``
     - 14 (2)
     - 0 / 14 / 0
     - 0.1%

Causes
------

Paths within ``clk`` lose exactly the 88.9 ps of the period, and the AXI paths lose 177.8 ps, as
their budgets are absolute and not shares of the period.

* AXI slave: ``s_axi_wvalid`` arrives 890 ps after ``axi_clk`` (the functional constraints' AXI
  budget), which was half of ``axi_clk`` at 1.125 GHz and is 56% of it at 1,600 ps. Behind the port
  stand three hold buffers (BUFx4f RVT, about 168 ps together) and a fanout tree of 16 SLVT
  buffers and an inverter to the write registers. The budget, not the logic, causes the miss: 890 ps is 90 ps over
  half the new period, against the 35.7 ps missed.
* Append walk and read walk: logic depth on RVT cells. The address is a carry chain of seven FAx1
  and a MAJx2 with the muxing behind it, 15 stages, all RVT, with 1.2 ps of wire. Swapped to LVT in the timer
  alone, the 15 cells took the append walk from -33.3 to +22.4 ps, and the read walk's 14 from -4.5
  to +38.6 ps.
* Append buffer: the same, a 12-stage compare of the entries' stored addresses into ``head``, all
  RVT (-7.1 to +35.7 ps with the 12 cells in LVT, in the timer alone).
* East streams: the output budget of 400 ps on ``st_*`` is absolute, and the 3-stage paths drive
  long wires down the east column (wire share 8 to 17%) from SDFHx1 RVT flip-flops (clock to
  output about 100 ps).
* Sequencer: logic depth, 22 stages into ``u_queue.lead_ok``, already 12 of them SLVT.

The SRAMs are not the cause: the sub-banks' paths from the macros' outputs meet by +485.5 ps
(clock to output 239.8 ps with the SRAM derate), and from the descriptor SRAMs by +147.3 ps.

Between levels and clocks
-------------------------

.. list-table:: Flat, setup at SS, ps
   :header-rows: 1

   * - paths
     - endpoints
     - 888.9
     - 800
   * - into the partitions (``app_*``, ``rdesc_*``, ``adesc_*``, ``rst_n``)
     - 1,568
     - +278.7
     - +189.8 (``app_data`` into ``beat_data``)
   * - out of the partitions, ``rd_data``
     - 1,024
     - +158.3
     - +69.4
   * - out of the partitions, ``rd_valid``
     - 144
     - +139.1
     - +50.2 (into the read stations' clock gates)
   * - ``clk`` to ``axi_clk``
     - 56
     - +197.4
     - +108.5 (``u_reset.core_up`` to ``u_axi.s_axi_rdata[9]``)
   * - ``axi_clk`` to ``clk``
     - 403
     - +100.6
     - +11.7 (``u_axi.sync_value[3]`` to ``u_sequencer.u_queue.lead_ok``, 18 stages)

At FF every crossing holds by +26.3 ps or more at 800 ps.

Coupling bound
--------------

With the top's coupling doubled at SS the top misses by 163.3 ps at 800 ps (``make coupling-timing``,
the ``s_axi_wvalid`` path), with 180 endpoints failing in all (total -5,026 ps). Hold with the coupling
left out is +2.6 ps, as at 888.9 ps.

.. list-table:: Coupling bound, setup at SS, ps
   :header-rows: 1

   * - bus
     - endpoints
     - 888.9
     - 800
     - failing at 800
     - total negative at 800
   * - east streams (``st_*``)
     - 1,028
     - +25.1
     - -63.8
     - 72
     - -1,246.1
   * - read data into the stations (``rd_data``)
     - 1,024
     - +54.7
     - -34.2
     - 3
     - -47.3
   * - read valid into the stations (``rd_valid``)
     - 144
     - +57.9
     - -31.0
     - 32
     - -846.6

The bound's worst read data path starts at the partition's view (``u_bank0/rd_data[40]``, 475.0 ps
from its clock) and reaches ``g_station[0].u_read.beat_data[40]`` through three cells.

What was not read
-----------------

- The partition alone under its own constraints at 800 ps, and ``make spare-slack`` on the flow's
  databases, were not run. The partition's timing views used by the bound are those of release-1.4a.
- The typical corner and the ECO'd top (``kvsu_eco2``) were not read.
- The LVT swaps were tried in the timer alone, with no placement, leakage or hold check.
- The paths' lengths on the layout were not measured; wire share stands for them.
