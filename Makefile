SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
NUM_CORES := 8
# detailed routing runs alone at the end of a level, on a fixed count a level so that it repeats
ROUTE_CORES.mxu_tile := 14
ROUTE_CORES.mxu_cluster := 14
PYTHON_EXE ?= python3

# the platform overwrites DONT_USE_CELLS, so it goes on the command line;
# DFFHQx4 has no scan twin, and scan flops come from the swap, never from synthesis
BASE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE := $(BASE_DONT_USE) SDF*

# -j1: the flow's own targets run one after another even under make -j here
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/results/asap7/$(1)/base

TILE_RTL := $(filter-out rtl/mxu_cluster%,$(sort $(wildcard rtl/*.v)))
CLUSTER_RTL := $(sort $(wildcard rtl/*.v))
# the cluster is built on the tile's views as committed in views/mxu_tile, so
# that it does not wait for the tile; make views writes them again from the
# tile's final database, sign-off's rebuilt check holds the two equal, and
# make views-commit copies the written ones over the committed ones
TILE_VIEW_FILES := mxu_tile.lef mxu_tile_slow.lib mxu_tile_typ.lib mxu_tile_fast.lib \
	mxu_tile_slow_latency.tcl mxu_tile_typ_latency.tcl mxu_tile_fast_latency.tcl
TILE_LATENCY := views/mxu_tile/mxu_tile_slow_latency.tcl
TILE_VIEWS := $(addprefix views/mxu_tile/,$(filter-out %.tcl,$(TILE_VIEW_FILES)))
TILE_VIEWS_BUILT := $(addprefix build/mxu_tile/views/,$(filter-out %.tcl,$(TILE_VIEW_FILES)))

.PHONY: all synth floorplan place cts route final views handoff ci-flow picture clean-flow
all: final

synth: tile-synth cluster-synth
floorplan: tile-floorplan cluster-floorplan
place: tile-place cluster-place
cts: tile-cts cluster-cts
route: tile-route cluster-route
final: tile-final cluster-final
views: $(TILE_VIEWS_BUILT)
.PHONY: views-commit
views-commit: $(TILE_VIEWS_BUILT)
	mkdir -p views/mxu_tile
	cp $(addprefix build/mxu_tile/views/,$(TILE_VIEW_FILES)) views/mxu_tile/
picture: runs/mxu_tile_placed.png runs/mxu_cluster_placed.png runs/mxu_tile_routed.png runs/mxu_cluster_routed.png
ci-flow: tile-global-place
	$(MAKE) --no-print-directory check-tile CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory tile-placed-view

# content of each stage's own inputs; a stage reruns when these or an earlier stage change
tile_config := flow/mxu_tile/config.mk
cluster_config := flow/mxu_cluster/config.mk
inputs.mxu_tile.synth := $(TILE_RTL) $(tile_config)@design $(tile_config)@corners $(tile_config)@synthesis \
	flow/mxu_tile/flow.sdc constraints/mxu_tile_func.sdc
inputs.mxu_tile.floorplan := $(tile_config)@floorplan flow/mxu_tile/core_size.tcl flow/mxu_tile/pins.tcl \
	flow/pin_order.txt flow/mxu_tile/macros.tcl flow/mxu_tile/pdn.tcl flow/scan_swap.tcl
inputs.mxu_tile.place := $(tile_config)@placement flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl flow/mode_check.tcl flow/setup_checks.tcl flow/place_repair.tcl flow/detail_place_repair.tcl \
	constraints/mxu_tile_shift.sdc
inputs.mxu_tile.cts := $(tile_config)@clock-tree flow/pre_cts.tcl flow/post_cts.tcl
inputs.mxu_tile.route := $(tile_config)@routing flow/global_route.tcl flow/scan_out_buffers.tcl
inputs.mxu_tile.final := $(tile_config)@finishing
inputs.mxu_cluster.synth := $(CLUSTER_RTL) $(cluster_config)@design $(cluster_config)@corners $(cluster_config)@synthesis \
	flow/mxu_cluster/flow.sdc constraints/mxu_cluster_func.sdc
inputs.mxu_cluster.floorplan := $(cluster_config)@floorplan flow/mxu_cluster/outline.tcl flow/mxu_cluster/pins.tcl \
	flow/noc_pin_order.txt flow/mxu_cluster/macros.tcl flow/mxu_cluster/pdn.tcl flow/scan_swap.tcl $(TILE_VIEWS)
inputs.mxu_cluster.place := $(cluster_config)@placement flow/global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl flow/mode_check.tcl flow/setup_checks.tcl flow/place_repair.tcl flow/detail_place_repair.tcl \
	constraints/mxu_cluster_shift.sdc
inputs.mxu_cluster.cts := $(cluster_config)@clock-tree flow/pre_cts.tcl flow/post_cts.tcl \
	flow/mxu_cluster/pre_cts.tcl flow/mxu_cluster/post_cts.tcl flow/mxu_cluster/clock_trees.tcl flow/mxu_cluster/noc_hold.tcl $(filter-out %.lef,$(TILE_VIEWS)) $(TILE_LATENCY)
inputs.mxu_cluster.route := $(cluster_config)@routing flow/mxu_cluster/global_route.tcl flow/mxu_cluster/noc_hold.tcl \
	flow/mxu_cluster/post_global_route.tcl flow/scan_out_buffers.tcl flow/mxu_cluster/detail_route.tcl
inputs.mxu_cluster.final := $(cluster_config)@finishing flow/mxu_cluster/final_report.tcl build/mxu_tile/final.gds
inputs.mxu_tile.eco := $(tile_config)@eco flow/eco.tcl flow/eco_hold.tcl flow/hold_mend.tcl flow/eco_skew.tcl flow/eco_repeaters.tcl flow/eco_extract.tcl flow/eco_setup.tcl
inputs.mxu_cluster.eco := $(cluster_config)@eco flow/eco.tcl flow/eco_hold.tcl flow/hold_mend.tcl flow/eco_skew.tcl flow/eco_repeaters.tcl flow/eco_extract.tcl flow/eco_setup.tcl

$(BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@for item in $(inputs.$*); do \
		case $$item in \
			*@*) section=$${item#*@}; sed -n "/^# $${section//-/ }\$$/,/^\$$/p" $${item%%@*} ;; \
			*) cat $$item ;; \
		esac; \
	done | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# stages of one level: $(1) level, $(2) short name
define level
$(2)-synth: $(call results,$(1))/1_2_yosys.v
$(call results,$(1))/1_2_yosys.v: $(BUILD)/hash/$(1).synth.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth do-yosys-canonicalize do-yosys

$(2)-floorplan: $(call results,$(1))/2_floorplan.odb
$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_2_yosys.v $(BUILD)/hash/$(1).floorplan.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" do-1_synth do-floorplan

$(2)-global-place: $(call results,$(1))/3_3_place_gp.odb
$(call results,$(1))/3_3_place_gp.odb: $(call results,$(1))/2_floorplan.odb $(BUILD)/hash/$(1).place.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(2)-place: $(call results,$(1))/3_place.odb
$(call results,$(1))/3_place.odb: $(call results,$(1))/3_3_place_gp.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(2)-cts: $(call results,$(1))/4_cts.odb
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(BUILD)/hash/$(1).cts.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" do-cts

$(2)-global-route: $(call results,$(1))/5_1_grt.odb
$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(BUILD)/hash/$(1).route.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" do-5_1_grt

$(2)-route: $(call results,$(1))/5_route.odb
$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" NUM_CORES=$(ROUTE_CORES.$(1)) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(2)-final: $(call results,$(1))/6_final.odb
$(call results,$(1))/6_final.odb: $(call results,$(1))/5_route.odb $(BUILD)/hash/$(1).final.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" do-finish do-gds

.PHONY: $(2)-synth $(2)-floorplan $(2)-global-place $(2)-place $(2)-cts $(2)-global-route $(2)-route $(2)-final
endef
$(eval $(call level,mxu_tile,tile))
$(eval $(call level,mxu_cluster,cluster))
# the floorplan reads the tile's shape and (in its first step) its Liberty,
# the tree and every repair after it its timing: each reruns when the
# committed views' content changes

# the cluster reads the tile as a macro, from views of the routed tile written
# each corner in a session of its own; ABSTRACT_SOURCE = 4_cts lets the top
# start early, on a clock latency some 40 ps off the routed tile's
ABSTRACT_SOURCE ?= 6_final
VIEW_VARIANT := $(if $(filter 6_final,$(ABSTRACT_SOURCE)),eco,base)
build/mxu_tile/views/mxu_tile.lef: $(BUILD)/results/asap7/mxu_tile/$(VIEW_VARIANT)/$(ABSTRACT_SOURCE).odb flow/views.tcl
	@mkdir -p $(@D)
	$(call orfs,mxu_tile) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_lef \
		VIEW_SOURCE=$(ABSTRACT_SOURCE) VIEW_KIND=lef VIEW_FILE=$(CURDIR)/$@
build/mxu_tile/views/mxu_tile_%_latency.tcl: build/mxu_tile/views/mxu_tile_%.lib ;
build/mxu_tile/views/mxu_tile_%.lib: $(BUILD)/results/asap7/mxu_tile/$(VIEW_VARIANT)/$(ABSTRACT_SOURCE).odb flow/views.tcl flow/view_checks.tcl
	@mkdir -p $(@D)
	$(call orfs,mxu_tile) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$* VIEW_SOURCE=$(ABSTRACT_SOURCE) VIEW_KIND=lib VIEW_FILE=$(CURDIR)/$@

# ECO on the routed level (threshold swaps, then hold cells placed and routed
# where hold is within the level's margin), written as the density-fill result
# of the eco variant, whose final report and GDS the flow then writes;
# hand-off and views come from there
ECO_SETUP_MARGIN ?= 5
final_results = $(BUILD)/results/asap7/$(1)/eco
define eco
$(2)-eco: $(call final_results,$(1))/6_final.odb
$(call final_results,$(1))/6_final.odb: $(call results,$(1))/6_final.odb $(BUILD)/hash/$(1).eco.sha
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=eco ECO_RESULTS=$(call final_results,$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=eco_extract
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl \
		RUN_LOG_NAME_STEM=eco_setup ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	cp $(call final_results,$(1))/6_1_fill.sdc $(call final_results,$(1))/6_final.sdc
	$(call orfs,$(1)) DONT_USE_CELLS="$(BASE_DONT_USE)" FLOW_VARIANT=eco do-6_report do-gds
.PHONY: $(2)-eco
endef
$(eval $(call eco,mxu_tile,tile))
$(eval $(call eco,mxu_cluster,cluster))

# hand-off: the final layout, netlists, parasitics and SDC under the names that
# signoff/ reads, and the views that a level above reads (the cluster's are
# written the same way as the tile's, from its final database); final.gds is
# the flow's stream, which the cluster's GDS merges, and layout.gds the
# hand-off layout that flow/gds_pads.py writes from it
define handoff
$(2)-handoff: build/$(1)/final.gds build/$(1)/layout.gds
build/$(1)/final.gds: $(call final_results,$(1))/6_final.odb
	mkdir -p build/$(1)
	cp $(call results,$(1))/1_2_yosys.v build/$(1)/synth.v
	cp $(call final_results,$(1))/6_final.odb build/$(1)/final.odb
	cp $(call final_results,$(1))/6_final.v build/$(1)/final.v
	cp $(call final_results,$(1))/6_final.spef build/$(1)/final.spef
	cp $(call final_results,$(1))/6_final.sdc build/$(1)/final.sdc
	echo 'read_db build/$(1)/final.odb; write_verilog -include_pwr_gnd build/$(1)/final_pg.v' | openroad -no_init -no_splash -exit
	cp $(call final_results,$(1))/6_final.gds build/$(1)/final.gds
$(2)-views: build/$(1)/views/$(1).lef build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_typ.lib \
		build/$(1)/views/$(1)_fast.lib
.PHONY: $(2)-handoff $(2)-views
endef
$(eval $(call handoff,mxu_tile,tile))
$(eval $(call handoff,mxu_cluster,cluster))
handoff: tile-handoff cluster-handoff tile-views cluster-views
	$(PYTHON_EXE) scripts/manifest.py

# the cluster's GDS merges the tile's stream
$(BUILD)/hash/mxu_cluster.final.sha: | build/mxu_tile/final.gds

# the hand-off layouts: the supply grid's M3 via-array pads made 38 nm tall,
# in the tile and, within the cluster's layout, in the cluster and its tiles
build/mxu_tile/layout.gds: build/mxu_tile/final.gds flow/gds_pads.py
	$(PYTHON_EXE) flow/gds_pads.py $< $@ mxu_tile
build/mxu_cluster/layout.gds: build/mxu_cluster/final.gds flow/gds_pads.py
	$(PYTHON_EXE) flow/gds_pads.py $< $@ mxu_cluster mxu_tile

build/mxu_cluster/views/mxu_cluster.lef: $(call final_results,mxu_cluster)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call orfs,mxu_cluster) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_lef \
		VIEW_SOURCE=6_final VIEW_KIND=lef VIEW_FILE=$(CURDIR)/$@
build/mxu_cluster/views/mxu_cluster_%.lib: $(call final_results,mxu_cluster)/6_final.odb flow/views.tcl flow/view_checks.tcl
	@mkdir -p $(@D)
	$(call orfs,mxu_cluster) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$* VIEW_SOURCE=6_final VIEW_KIND=lib VIEW_FILE=$(CURDIR)/$@

# picture of the placed tile for the run records
runs/mxu_tile_placed.png: $(call results,mxu_tile)/3_place.odb flow/picture.tcl flow/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD)/mxu_tile_placed.boxes openroad -no_init -exit flow/picture.tcl
	PICTURE_BOXES=$(BUILD)/mxu_tile_placed.boxes PICTURE_FILE=$@ $(PYTHON_EXE) flow/picture.py

# picture of the placed cluster, the tiles drawn as macros
runs/mxu_cluster_placed.png: $(call results,mxu_cluster)/3_place.odb flow/picture.tcl flow/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD)/mxu_cluster_placed.boxes openroad -no_init -exit flow/picture.tcl
	PICTURE_BOXES=$(BUILD)/mxu_cluster_placed.boxes PICTURE_FILE=$@ $(PYTHON_EXE) flow/picture.py

# pictures of the routed levels, from their GDS
runs/%_routed.png: $(BUILD)/results/asap7/%/eco/6_final.gds flow/gds_picture.py
	PICTURE_GDS=$< PICTURE_LAYERS=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp PICTURE_FILE=$@ \
		$(PYTHON_EXE) flow/gds_picture.py

# floorplan and scan targets on the placed database
.PHONY: check-tile check-cluster
CHECK_STAGE ?= 3_place
check-tile: $(call results,mxu_tile)/$(CHECK_STAGE).odb
	$(call orfs,mxu_tile) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(call results,mxu_tile)/$(CHECK_STAGE).odb

check-cluster: $(call results,mxu_cluster)/$(CHECK_STAGE).odb
	$(call orfs,mxu_cluster) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(call results,mxu_cluster)/$(CHECK_STAGE).odb

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/hash

# stable names that signoff/ and the checks read
.PHONY: tile-placed-view cluster-synth-view ci check-rtl
tile-placed-view: $(call results,mxu_tile)/3_3_place_gp.odb
	@mkdir -p build/mxu_tile
	cp $(call results,mxu_tile)/3_3_place_gp.odb build/mxu_tile/placed.odb
	cp $(call results,mxu_tile)/1_2_yosys.v build/mxu_tile/synth.v

cluster-synth-view: cluster-synth
	@mkdir -p build/mxu_cluster
	cp $(call results,mxu_cluster)/1_2_yosys.v build/mxu_cluster/synth.v

# the project's own checks on the RTL
check-rtl:
	scripts/xcheck.sh
	scripts/fill_latency.sh

# everything continuous integration runs
ci:
	scripts/ci.sh

# every level to GDS, then the sign-off command and the project's own checks,
# as one run of make with SIGNOFF_JOBS jobs: the tile's sign-off runs beside
# the cluster's stages, and the cluster's views beside its sign-off; each
# level's verdict goes to build/checks, the project's checks follow both, and
# the tally fails if any check failed
.PHONY: signoff signoff-steps signoff-tile signoff-cluster
SIGNOFF_JOBS ?= 6
signoff:
	rm -rf build/checks
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	scripts/signoff.sh own
signoff-steps: signoff-cluster handoff
signoff-tile: tile-handoff tile-views
	SIGNOFF_THREADS=4 scripts/signoff.sh level mxu_tile
signoff-cluster: cluster-handoff | signoff-tile
	SIGNOFF_THREADS=10 scripts/signoff.sh level mxu_cluster

# sign-off's supply sources at the bump pads, from the cluster's grid
.PHONY: bump-sources
bump-sources: $(call results,mxu_cluster)/2_floorplan.odb
	BUMP_ODB=$< BUMP_PITCH=50 BUMP_PAD=25 BUMP_STEP=2.5 BUMP_OUT=$(BUILD)/bump_sources.toml \
		openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	@echo "replace the [power] table of signoff/mxu_cluster.toml with $(BUILD)/bump_sources.toml"
