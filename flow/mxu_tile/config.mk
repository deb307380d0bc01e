# design
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/mxu_tile
export PLATFORM = asap7
export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export VERILOG_FILES ?= $(filter-out $(PROJECT_DIR)/rtl/mxu_cluster%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FLOW_SDC = $(LEVEL_DIR)/flow.sdc
export MODE_SDCS = $(PROJECT_DIR)/constraints/mxu_tile_func.sdc $(PROJECT_DIR)/constraints/mxu_tile_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# corners
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/core_size.tcl
export TARGET_UTILIZATION = 0.53
export MIN_CORE_ROWS = 312
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_ORDER = $(PROJECT_DIR)/flow/pin_order.txt
export PIN_PITCH_TRACKS = 8
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_KEEP = *first_stage* *second_stage* tile_rst_n*
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export SCAN_CHAINS = clk 4
export SCAN_PORT_EDGE = north
export CHAINS_STITCHED = 1

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export UPPER_ROUTING_LAYERS = M4 M5
# the repair after global route works to this hold margin (flow/global_route.tcl):
# at the tree's 10 ps, hold at FF fell to +1.2 ps by extraction (tile-eco-6),
# 8.8 ps, and the ECO then placed 82 hold cells and routed the tile a second
# time (about 1 h); at 20 ps the routed tile kept 11.9 ps (tile-eco-7)
export GRT_HOLD_SLACK_MARGIN = 20
# and aims at this share of the slew limit below it, in %: five pins reached
# 326 to 328 ps of 320 at SS by extraction (tile-signoff-10), on a scan flop
# (SDFHx1, the one size of scan flop) driving five loads and on one driving
# the scan_out[0] port buffer, drivers that the ECO cannot swap to LVT
export GRT_SLEW_MARGIN = 20

# eco
# hold cells placed and routed on the routed database (flow/eco_hold.tcl)
# where worst hold is below the margin, in ps;
# flat timing of the cluster costs a tile 4 to 6 ps of hold inside the block,
# so the tile keeps 8 ps at sign-off extraction
export ECO_HOLD_MARGIN = 8
# the detailed route's thread count, fixed so that the result repeats
export ECO_ROUTE_CORES = 14

# views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
