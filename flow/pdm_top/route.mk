# Stages after placement. Placement keeps config.mk alone, so a change here leaves the placed top as it is.
include $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/config.mk

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in the same session. The tile's fast view
# is passed in by the make target.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_TILE_FAST_LIB)
export SETUP_SLACK_MARGIN = 5
# The SRAMs ask for about 50 ps of hold on every input, which the margin does not cover. Repair pads those
# ends to their own limit, and the margin is kept for the tiles' ports.
export HOLD_SLACK_MARGIN = 10
# Repair after the tree took SLVT from 22.8% to 32.4% of the cells, more than recovery could take back
# without losing setup (run 007). It sizes and buffers within each cell's own Vt.
export SKIP_VT_SWAP = 1

# CLOCK TREE
# RVT buffers and a skew bound, as in the tile. The tree builder reads each tile's insertion delay from its
# view and starts the tile's branch that much earlier.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -root_buf BUFx12_ASAP7_75t_R \
	-buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# The SRAMs' clock pins leave the net before the tree is built and join the register tree after it.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_FLOW_SDC = $(TOP_PROJECT)/constraints/pdm_top_func.sdc

# CLOCK STRUCTURE
# builder is the tree builder's tree from the port, with the skew bound above. trunk is an unloaded trunk
# from the west pin along the south margin to a root at the centre, a tree of equal branches from there to
# the tile pins, and the tree builder below a tap for the centre's registers and below each clock gate.
# After the builder, delay buffers bring the tiles, the centre and each gate's registers to the latest of
# them at the slow corner, the tiles counted with their own insertion delay. Trunk buffers stand at most
# TOP_CLOCK_SEGMENT um apart. The builder stays the default, because on run 008's placement the trunk ended
# global routing with 0.8 ps less setup slack at SS, 95 ps more insertion delay and 12% more clock power.
TOP_CLOCK_STRUCTURE ?= builder
export TOP_CLOCK_STRUCTURE
export TOP_CLOCK_TRUNK_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export TOP_CLOCK_BALANCE_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
export TOP_CLOCK_TRUNK_BUF = BUFx12_ASAP7_75t_R
export TOP_CLOCK_SEGMENT = 100
export TOP_CLOCK_DELAY_BUF = BUFx4_ASAP7_75t_R
export TOP_CLOCK_DELAY_STEP = 30

# GLOBAL ROUTE
# Repair keeps to the limits on nets into and over the macros.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_PROJECT)/tools/top_aim.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/sram_pins.tcl

# GDS
# The tiles' layout is merged from their own GDS. The SRAMs have none.
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
