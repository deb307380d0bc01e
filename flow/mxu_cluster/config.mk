# design
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LEVEL_DIR = $(PROJECT_DIR)/flow/mxu_cluster
export PLATFORM = asap7
export DESIGN_NAME = mxu_cluster
export DESIGN_NICKNAME = mxu_cluster
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SYNTH_BLACKBOXES = mxu_tile
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FLOW_SDC = $(LEVEL_DIR)/flow.sdc
export MODE_SDCS = $(PROJECT_DIR)/constraints/mxu_cluster_func.sdc $(PROJECT_DIR)/constraints/mxu_cluster_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# corners
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT
export TILE_VIEWS = $(PROJECT_DIR)/views/mxu_tile
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/mxu_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/mxu_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/mxu_tile_fast.lib

# synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_KEEP = *first_stage* *second_stage*
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PIN_ORDER = $(PROJECT_DIR)/flow/pin_order.txt
export NOC_PIN_ORDER = $(PROJECT_DIR)/flow/noc_pin_order.txt
export SPINE_HEIGHT = 92
export M7_STRAP_WIDTH = 0.544
export M7_STRAP_SPACING = 0.544
# the IR solver draws a tile's current at the middle of each of its M6 pins,
# so an M7 pair straddles each tile's middle (100.71 and 303.222 um, 16 pitches
# apart); VSS starts the pair, at 0.544 um left of the middle
export M7_STRAP_PITCH = 12.657
export M7_STRAP_OFFSET = 9.407
export TILE_CHANNEL = 5.4
# half the channel, so that the channels between tiles keep no rows
export MACRO_ROWS_HALO_X = 2.8
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M7

# placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_repair.tcl
# repeaters on the NoC wires land over the top-row tiles, and may move
# a tile's height (110 um) into the spine
export DETAIL_PLACEMENT_ARGS = -max_displacement {30 110}
export SCAN_CHAINS = clk 4 reg_clk 1
export SCAN_PORT_EDGE = west
export CHAINS_STITCHED = 1

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# the tree's hold repair works to the margin of the repair after global
# route (25 ps, and 30 ps more on the NoC inputs; post_cts.tcl), on placement
# parasitics, where a hold cell costs no incremental global route: at 10 ps
# here the repair after global route swept 4,319 endpoints in 82 min
# (cluster-grt-16), mostly buffers that this stage can place
export HOLD_SLACK_MARGIN = 25

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
# ps taken off the NoC inputs' -min input delay for the repair after global
# route only (noc_hold.tcl): the last route's hold on those inputs fell 40 ps
# from that repair's estimate to sign-off, 15 ps beyond its 25 ps margin
export NOC_HOLD_MARGIN = 30
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/detail_route.tcl
# the tile lost 13.6 ps of setup and two pins went 3% over the slew limit
# between global and detailed route, so the repair after global route keeps margins
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20

# finishing
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
# the tiles' layout, from the tile's hand-off
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/mxu_tile/final.gds

# eco
# hold cells placed and routed on the routed database (flow/eco_hold.tcl)
# where worst hold is below the margin, in ps;
# hold moved by up to 30 ps between the repair after global route and
# extraction; what is left is mended here on extracted parasitics
export ECO_HOLD_MARGIN = 8
# the detailed route's thread count, fixed so that the result repeats
export ECO_ROUTE_CORES = 14
# the global route gave signals M8 at no capacity (global_route.tcl), so the
# ECO's incremental global route gets the same range
export ECO_GLOBAL_ROUTE_LAYERS = M2-M8
# where cells are added, every signal wire goes and the level is routed again
# from its guides (eco_hold.tcl). Routing the touched nets first
# (incremental-first) left 196 markers after 20 iterations in cluster-eco-10
# (230 hold cells, 458 nets; 78 shorts, 72 end-of-line keep-outs, 35 spacing,
# on signal and supply nets) and cost about 20 min before the whole route
# that followed; cluster-eco-2's incremental route had stopped at 573. The
# whole route of cluster-eco-10 then stalled at 197 markers too, so those come
# from the ECO's edits, not from the incremental mode (cause not read; most
# lie between x 140 and 210 um, y 100 and 140 um, on M2 to M5)
export ECO_REROUTE_ALL = 1
# useful skew (flow/eco_skew.tcl): the NoC inputs' budgets count from a
# reference register's late arrival and the capture registers close them at
# their early one, about 75 ps of derate at SS across the tree's insertion
# (cluster-grt-16), so a leaf of registers that capture setup paths within
# the ECO's margin may get a buffer, as long as its registers then lie at
# most this many ps after the mean (sign-off holds port registers within 44)
export ECO_SKEW_LIMIT = 35
# repeaters (flow/eco_repeaters.tcl) on nets of setup paths within the
# margin whose wire takes more than this many ps to a load: the routed enable
# of the egress registers runs along the spine's north edge
export ECO_REPEATER_DELAY = 20
export ECO_REPEATER_CELL = BUFx12f_ASAP7_75t_L
# threshold swaps and repeaters work to 15 ps of setup: routing every wire
# again and sign-off's own reference register moved the cluster's setup by
# 3.5 to 6 ps from the ECO's figure (cluster-eco-5, cluster-signoff-11)
export ECO_SWAP_MARGIN = 15

# views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/mxu_tile_typ.lib
