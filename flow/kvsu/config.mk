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

# clock tree: the partitions' registers lie behind their clock pin by the latency in this view.
# The tree is built of LVT buffers, because its depth across the top costs about 5% of itself in
# derates on paths between clk and axi_clk, whose trees share no cell.
export PARTITION_SLOW_VIEW = $(BANK_VIEWS)/kvsu_bank_slow.lib
export HOLD_DELAY_CLOCKS = axi_clk
export CTS_BUFFERS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L

# scan: the top's own flops on eight chains, scan_in[39:32]; the reset synchronizers stay plain
export SCAN_CHAINS = 32 39
export SCAN_EXCLUDE = ^u_reset\.u_(core|axi)_sync\.

# placement
export PLACE_DENSITY = 0.55

# signals route to M7 over the partitions; M8 and M9 carry the supply mesh
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/kvsu/set_rc.tcl

# the partitions' layout goes into the GDS
export ADDITIONAL_GDS = $(BANK_GDS)

include $(PROJECT)/flow/common.mk
