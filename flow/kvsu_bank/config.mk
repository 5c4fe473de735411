export DESIGN_NAME = kvsu_bank
export SDC_FILE = $(PROJECT)/constraints/kvsu_bank/func.sdc

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
export CORE_UTILIZATION_TARGET = 0.52
export CHANNEL_WIDTH = 17.28
export BAND_HEIGHT_MIN = 21.6
export PLACED_AREA_GROWTH = 1.08
export TAP_AREA_SHARE = 0.004

# scan: every flop is on a chain, eight chains on scan_in[7:0]
export SCAN_CHAINS = 0 7
export SCAN_EXCLUDE =

# placement
export PLACE_DENSITY = 0.62

# spare cells on a finer grid than the top's, as the append buffer's paths have the least slack
# (specification, Spare cells)
export SPARE_PITCH = 15.552

# routing stops at M6, so the top can route over the partition on M7
export MAX_ROUTING_LAYER = M6
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_HOOK)

include $(PROJECT)/flow/common.mk

# Hold repair aims 6 ps past zero in the partition. Near the margin, sign-off read hold up to 5.2 ps
# worse than the flow's extraction, and flat timing read the partition's own paths as the partition
# alone does (run e20).
export HOLD_SLACK_MARGIN = 6
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# The clock tree's and the global route's repairs mend hold misses beyond 1 ps only, as the
# partition's hold is repaired to the margin on extracted wires after detailed routing. At the margin
# the global route's padded ends that met it, up to 13 ps, with 159 buffers where two ends missed
# (run e13), and the clock tree's put in 358 hold buffers where the routed repair then added 274
# (run r12).
export CTS_HOLD_SLACK_MARGIN = -1
export GRT_HOLD_SLACK_MARGIN = -1
