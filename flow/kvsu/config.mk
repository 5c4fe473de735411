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
export MAX_ROUTING_LAYER = M7
export LAYER_RC_FILE = $(PROJECT)/flow/kvsu/set_rc.tcl

# the partitions' layout goes into the GDS
export ADDITIONAL_GDS = $(BANK_GDS)

include $(PROJECT)/flow/common.mk

# Repair aims 30 ps past zero: paths from axi_clk to clk get no credit for a common clock path,
# as the two trees share no cell, and the derates on about 430 ps of each tree move them most.
export SETUP_SLACK_MARGIN = 30

# Hold repair aims 6 ps past zero at the top. Near the margin, sign-off read hold up to 3.8 ps worse
# than the flow's extraction, but for the descriptor srams' data pins (9.2 ps), whose clock gives
# them 17 ps; flat timing read the top's register paths within 1 ps of the top alone (run e20).
export HOLD_SLACK_MARGIN = 6
