export DESIGN_NAME = pdm_tile
export DESIGN_NICKNAME = pdm_tile
export PLATFORM = asap7
TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
TILE_PROJECT := $(abspath $(TILE_FLOW_DIR)/../..)

# LIBRARIES
# The slow corner sets the flow's timing. Synthesis maps RVT and LVT, and repair keeps to them.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(TILE_PROJECT)/build/pdm_tile/synth/pdm_tile.v
export SDC_FILE = $(TILE_PROJECT)/constraints/pdm_tile_func.sdc

# FLOORPLAN
# Die and core come from the synthesized area with scan flops, at 58% utilization and about 82 um high.
include $(WORK_HOME)/floorplan_size.mk
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# POWER GRID
# M5 straps run north to south, so the pins on the north and south edges keep clear of them.
export TILE_STRAP_PITCH = 5.4
export TILE_M5_STRAP_WIDTH = 0.12
export TILE_M5_STRAP_SPACING = 0.072
export TILE_M5_STRAP_OFFSET = 2.7

# ROUTING LAYERS
# The tile routes and takes its supply on M1 to M6. M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
# The build of the tile's synthesis view for the top sets it empty and places no spares.
SPARE_CLUSTERS_TCL ?= $(TILE_FLOW_DIR)/spare_clusters.tcl
export SPARE_CLUSTERS_TCL

# SCAN
export TILE_SCAN_CHAINS = 5
export TILE_SCAN_CHAIN_LENGTH = 1000
