# Stages after placement. Placement keeps config.mk alone, so a change here leaves the placed tile as it is.
include $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/config.mk

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in the same session.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 5
# Sign-off must see 5 ps of hold left, since flat timing of the top reads the tile 4 to 6 ps worse.
export HOLD_SLACK_MARGIN = 12

# CLOCK TREE
# RVT buffers, and a skew bound that keeps the registers on port paths near the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -root_buf BUFx12_ASAP7_75t_R \
	-buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_wires.tcl
# Port budgets follow the tree, so the constraints are read again once it stands and repair runs after.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_FLOW_SDC = $(TILE_PROJECT)/constraints/pdm_tile_func.sdc
