export DESIGN_NAME = pdm_top
export DESIGN_NICKNAME = pdm_top
export PLATFORM = asap7
TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)

# LIBRARIES
# The slow corner sets the flow's timing. Synthesis maps RVT and LVT, and repair may add SLVT, which the
# recovery step after placement brings back under its cap of a quarter of the cells.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(TOP_PROJECT)/build/pdm_top/synth/pdm_top.v
export SDC_FILE = $(TOP_PROJECT)/constraints/pdm_top_func.sdc

# MACROS
# The tile's views come from the tile's own flow and are passed in by the make target.
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TOP_TILE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Die and core come from the synthesized areas of both levels at 52% utilization.
include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/footprint.tcl

# The outer tiles' 64 unused sample inputs each stay on the tie cell that synthesis shares among them.
# With a tie cell for each pin, 64 wires climbed the 1.5 um channel between T0 and T1 from its mouth and
# left 48 shorts and spacing faults there after detailed routing. Repair still splits a tie net that
# grows too long.
export SKIP_REPAIR_TIE_FANOUT = 1

# Every flop becomes its scan twin right after the floorplan, with the tile's own swap script.
export POST_FLOORPLAN_TCL = $(TOP_PROJECT)/flow/pdm_tile/scan_swap.tcl

# The macros are fixed before the macro placer runs, and its soft halos would keep the launch registers,
# the south margin and the north strip empty.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# South margin, north strip, west region, plain channels between tiles, the pin channel of an SRAM
# pair, the room left for the launch registers beside the SRAMs and the feeder rows under them, in um
export TOP_SOUTH_MARGIN = 9.99
export TOP_NORTH_STRIP = 2.0
export TOP_WEST_WIDTH = 10.0
export TOP_CHANNEL = 1.512
export TOP_SRAM_CHANNEL = 9.0
export TOP_LAUNCH_GAP = 4.0
export TOP_FEEDER_HEIGHT = 8.0

# Rows stay this far from every macro. The channels between tiles are narrower than twice the halo,
# so they hold no rows.
export TOP_ROW_HALO_X = 2.16
export TOP_ROW_HALO_Y = 0.27
export TOP_TAP_DISTANCE = 25

# POWER GRID
# Rails on M1 and M2 and straps on M5 and M6 over the rows, as in the tile. M7 runs over the whole die
# and reaches the tiles' M6 straps, and M8 and M9 form the mesh.
export TOP_M5_WIDTH = 0.12
export TOP_M5_SPACING = 0.072
export TOP_M5_PITCH = 5.4
export TOP_M5_OFFSET = 2.7
export TOP_M7_PITCH = 10.8
# The mesh straps are as wide as the deck allows (2 um) at the wide-metal spacing of 1 um, 56% of each
# layer. The pitch of 7.2 um divides the 21.6 um pitch of the chip's bumps, so every feed point of the
# supply model lands on a strap of its own net.
export TOP_MESH_WIDTH = 2.0
export TOP_MESH_SPACING = 1.0
export TOP_MESH_PITCH = 7.2
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
# Signals route on M1 to M7. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The centre holds most of the top's cells at about 70% of its rows, so the target density is set above that.
export PLACE_DENSITY = 0.74

# Highest density in the north strip and the south margin beside the tiles, in percent, while the
# cells are spread
export TOP_NORTH_DENSITY = 10
export TOP_SOUTH_DENSITY = 25
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/margins.tcl

# SCAN
# The tiles' chains pass through the top's ports as chains 0 to 39. The top's own flops are stitched by
# location after global placement, which also ends the margins' density limits.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SPARE_CLUSTERS_TCL = $(TOP_FLOW_DIR)/spare_clusters.tcl
export TOP_SCAN_FIRST_CHAIN = 40
export TOP_SCAN_OWN_CHAINS = 8
export TOP_SCAN_CHAIN_LENGTH = 1000
