export PLATFORM = asap7
export FLOW = $(PROJECT)/flow

# libraries: lvt first, rvt and slvt where timing needs them; srams have one view for both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS += $(MACRO_LEFS)

# synthesis happens before the flow, which only imports the netlist
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SYNTH_HIERARCHICAL = 0

# wire estimates: the level's layer values, read through the router's hook
export LAYER_RC_FILE ?= $(FLOW)/set_rc.tcl
export LAYER_PARASITICS_FILE = $(PARASITICS_HOOK)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW)/$(DESIGN_NAME)/size.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/$(DESIGN_NAME)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW)/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(FLOW)/$(DESIGN_NAME)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TIE_SEPARATION = 4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW)/global_placed.tcl

# spare cells, in a cluster in every tile of the grid that holds logic (specification, Spare cells)
export SPARE_PITCH ?= 19.008
export SPARE_CLUSTER = INVx1_ASAP7_75t_L:2 INVx3_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1 \
  NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AND2x2_ASAP7_75t_L:1 OR2x2_ASAP7_75t_L:1 AOI21x1_ASAP7_75t_L:1 \
  OAI21x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 DFFHQNx1_ASAP7_75t_L:1
export SPARE_DENSE_EXTRA = INVx1_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:1 AOI21x1_ASAP7_75t_L:1 \
  OAI21x1_ASAP7_75t_L:1
export SPARE_DENSE_RATIO = 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 16
export SKIP_REPORT_METRICS = 0

# timing repair after placement
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# clock tree and global route: the hold margins of their repairs, the level's unless the level
# repairs hold after routing
export CTS_HOLD_SLACK_MARGIN ?= $(HOLD_SLACK_MARGIN)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/grt_pre.tcl
export GRT_HOLD_SLACK_MARGIN ?= $(HOLD_SLACK_MARGIN)

# routing layers, used by the placer's congestion model
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# clock tree: timing repair waits for POST_CTS_TCL, where the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW)/cts_post.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# The trees are built of LVT buffers: at the top their depth costs about 5% of itself in derates on
# paths between clk and axi_clk, whose trees share no cell, and the partitions' depth adds to it.
# TREE_LIMITS carries the tree builder's own bounds on skew (TREE_SKEW, ps) and on slew at the
# registers (50 ps).
export TREE_SKEW ?= 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(TREE_LIMITS) \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L
export CLOCK_GATE_REGISTERS = 8

# routing; the supply drop is judged at sign-off, fed where the integration notes place the feeds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
