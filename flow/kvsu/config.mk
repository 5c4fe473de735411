export DESIGN_NAME = kvsu
export SDC_FILE = $(PROJECT)/constraints/kvsu/func.sdc

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(BANK_VIEWS)/kvsu_bank.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(BANK_VIEWS)/kvsu_bank_slow.lib

# floorplan
export CHANNEL_WIDTH = 10.368
export EAST_COLUMN_WIDTH = 20.736
export SPINE_HEIGHT_MIN = 79.92
export OUTLINE_RATIO_MIN = 1.2
export OUTLINE_RATIO_MAX = 1.4
export PARTITION_HALO = 1.08

# clock tree: the partitions' registers lie behind their clock pin by this mean latency
export PARTITION_SLOW_LATENCY = $(BANK_VIEWS)/kvsu_bank_slow_latency.txt
export PARTITION_FAST_LATENCY = $(BANK_VIEWS)/kvsu_bank_fast_latency.txt

# What the routed layout adds to each mean clock arrival over the balance's estimate, at the slow
# and the fast corner (ps): sign-off's means of run r12 before its trim less the balance's figures.
# The partitions' comes from the flow's extraction with clk's difference to sign-off added. The
# figures moved by up to 40 ps from one placement to the next (runs r3 to r12), so the roots are
# trimmed again on the routed layout.
export CLOCK_GROWTH = partitions 16.9 17.9 clk 21.7 19.9 axi_clk 41.2 26.1
export HOLD_DELAY_CLOCKS = axi_clk

# The tree builder may spread the top's registers over 60 ps. Bound at 20 ps it spent nine to eleven
# levels and up to 375 buffers on balancing, and the top's registers lay at 401 to 454 ps from one
# placement to the next (runs e13 to e16); at 60 ps it built nine levels of 134 buffers. The skew
# that matters, at the port registers, is held by sign-off and the own checks to 44.4 ps.
export TREE_SKEW = 60

# scan: the top's own flops on eight chains, scan_in[39:32]; the reset synchronizers stay plain
export SCAN_CHAINS = 32 39
export SCAN_EXCLUDE = ^u_reset\.u_(core|axi)_sync\.

# placement
export PLACE_DENSITY = 0.55

# signals route to M7 over the partitions; M8 and M9 carry the supply mesh
# The M8 straps' pitch (um); M9 keeps 8.64 um, as the bump sites' feed points lie on its straps.
export MESH_M8_PITCH ?= 8.64
export MAX_ROUTING_LAYER = M7
export LAYER_RC_FILE = $(PROJECT)/flow/kvsu/set_rc.tcl

# the partitions' layout goes into the GDS
export ADDITIONAL_GDS = $(BANK_GDS)

include $(PROJECT)/flow/common.mk

# Placement is not timing-driven at the top: there it rebuffered 5,066 nets, which stayed to the end,
# and the top met setup by 64.7 ps in the flow; placed by wire length alone, repair put in 3,735
# slew buffers and 303 rebuffers, and setup was met by 57.1 ps (runs r9 and r11).
export GPL_TIMING_DRIVEN = 0

# Repair aims 15 ps past zero. Release 1.1 aimed 30 ps past it, as routing moved paths between the
# trees of axi_clk and clk, which share no cell, and the flow's extraction left out the vias. With
# the vias in and the roots trimmed on the routed layout, the flow's worst setup slack read
# 82.75 ps where sign-off read 83.0 ps (run r6). The margin still covers the partition view's
# optimism at its pins, which read u_bank1's append inputs 12.6 ps better than flat timing in
# release 1.3's first run, where the margin was 10 ps and the abstract study failed.
export SETUP_SLACK_MARGIN = 15

# Hold repair aims 6 ps past zero at the top. Near the margin, sign-off read hold up to 3.8 ps worse
# than the flow's extraction, but for the descriptor srams' data pins (9.2 ps), whose clock gives
# them 17 ps; flat timing read the top's register paths within 1 ps of the top alone (run e20).
export HOLD_SLACK_MARGIN = 6

# After detailed routing the clock roots are trimmed on extracted wires and hold is repaired there
# to the same margin, as in the partition: the crossing from axi_clk into clear_seen read 18.1 ps in
# the global route's estimate and 5.2 ps at sign-off (run release-1.2).
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/kvsu/routed.tcl
export ROUTED_HOLD_MARGIN = 6

# The routed repair also holds each register's hold with the coupling left out to
# COUPLING_HOLD_MARGIN (flow/hold_budget.tcl). Without it the coupling bound's hold half missed by
# 7.9 ps at scan_in[35] into a queue entry register, whose port net's coupling had lengthened its
# hold by about 20 ps (run release-1.6). A margin of 12 ps for all hold (as at 1.25 GHz) left it at
# -8.6 ps (run hold-budget-1), and spacing the scan inputs' nets met it but moved the append
# broadcast's route, whose setup with the coupling doubled then missed by 9.5 ps (run
# hold-budget-2).
export COUPLING_HOLD_MARGIN = 4
# The partitions' inputs are held to the partition's minimum input delays after routing
# (flow/hold_budget.tcl), 10 ps past them in the flow's extraction, which read the scan input
# u_bank2/scan_in[6] 6.9 ps kinder than flat timing at sign-off (run release-1.6: +0.6 ps against
# -6.3 ps).
export PARTITION_SDC = $(PROJECT)/constraints/kvsu_bank/func.sdc
export HOLD_BUDGET_MARGIN = 10
# the inputs into axi_clk's registers repaired for hold in shift mode as well (tools/route_post.tcl)
export ROUTED_SHIFT_SDC = $(PROJECT)/constraints/kvsu/shift.sdc
export ROUTED_SHIFT_HOLD_MARGIN = 20

# The coupling bound (specification, Bus routing; the Makefile's second pass): cells on paths that
# miss setup with the extracted coupling doubled at the slow corner are sized up, and the layout is
# routed in detail again. The flow's extraction keeps fewer small couplings apart than sign-off's
# and reads the doubled coupling more kindly (the AXI read data +20.9 ps where sign-off read -13.2
# ps, run r26), and the second route moves paths, so sizing aims past zero: at 60 ps sign-off read
# -13.2 ps at 3 endpoints (run r26), at 90 ps -3.9 ps at 1 (run r27), at 120 ps -29.6 ps at 1 (run
# r28), where the second route lost more than the margin bought.
export COUPLING_SETUP_FACTOR = 2
export COUPLING_SETUP_MARGIN = 90
export COUPLING_SIZING_ROUNDS = 400

# The trim may make clk's registers later, up to this mean at the slow corner in the flow's
# extraction: release 1.2's 436.0 ps as sign-off reads it, less the 7.4 ps by which sign-off read the
# mean later than the flow (run r12).
export CLOCK_TRIM_LIMIT = 428

# repair sizes the port buffers for the shift constraints' output load, to an edge of 305 ps
export OUTPUT_REPAIR_LOAD = 10
export OUTPUT_REPAIR_SLEW = 305

# Nets routed at twice the spacing: the resets from their ports, and the clock lines from the trunk
# to the partitions. The clock ports' own nets, 140 um down the channel from the weak driver
# that the constraints give, are left at the usual spacing: spaced, the extraction of the flow read
# axi_clk's 8.8 ps sooner than sign-off's did, against 3.0 ps before (runs r6 and release-1.2).
export SPACED_PORTS = rst_n axi_rst_n
export SPACED_NETS = clk_partitions clk_partition_delay_net_* *_clock_line

# The long runs of the read data and of the east streams keep a free track beside them: the read
# data's share of coupling fell from 0.48 to 0.22 (run r7a, the flow's extraction).
export SPACED_DRIVERS = u_bank*/rd_* g_station*u_read.beat_*/QN u_east*/QN
export SPACED_MIN_LENGTH = 50
