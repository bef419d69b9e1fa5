SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py --setting "$(TOOL_VERSIONS)"

TILE := build/efpga_tile
TOP := build/efpga_top

TILE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
TILE_VIEWS := $(TILE)/efpga_tile.lef $(TILE)/efpga_tile_slow.lib $(TILE)/efpga_tile_typical.lib $(TILE)/efpga_tile_fast.lib
LIBRARY_SCRIPTS := flow/lef.tcl flow/libraries.tcl

.PHONY: all synth floorplan place pictures ci-flow clean FORCE
all: place pictures

synth: efpga_tile-synth efpga_top-synth
floorplan: efpga_tile-floorplan efpga_top-floorplan
place: efpga_tile-place efpga_top-place
pictures: $(TILE)/3_2_detail_place.png $(TOP)/3_2_detail_place.png

# The tile runs through global placement in CI
ci-flow: $(TILE)/3_1_global_place.odb

FORCE:

# STAGES
# Each stage has a stamp with the hashes of its inputs and scripts. The
# stamp is rewritten only when one of them changes, so a stage reruns on a
# change of content and not of date.
# $(1) level, $(2) build folder, $(3) RTL, $(4) views of the level's macros
define stages

.PHONY: $(1)-synth $(1)-floorplan $(1)-place
$(1)-synth: $(2)/1_synth.v
$(1)-floorplan: $(2)/2_2_power_grid.odb
$(1)-place: $(2)/3_2_detail_place.odb

$(2)/1_synth.stamp: $(4) FORCE
	@$$(STAMP) $$@ $(3) tools/synth.tcl constraints/$(1)/flow.sdc $(4)

$(2)/1_synth.v: $(2)/1_synth.stamp
	@mkdir -p $(2)/logs
	$$(SYNTHESIZE) $(1) $(2) $(3) 2>&1 | tee $(2)/logs/1_synth.log

$(2)/2_1_floorplan.stamp: $(2)/1_synth.v $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(LIBRARY_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl

$(2)/2_1_floorplan.odb $(2)/2_1_floorplan.def &: $(2)/2_1_floorplan.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/$(1)/floorplan.tcl 2>&1 | tee $(2)/logs/2_1_floorplan.log

$(2)/2_2_power_grid.stamp: $(2)/2_1_floorplan.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(LIBRARY_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/$(1)/power_grid.tcl flow/scan/swap.tcl

$(2)/2_2_power_grid.odb $(2)/2_2_power_grid.def &: $(2)/2_2_power_grid.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/$(1)/power_grid.tcl 2>&1 | tee $(2)/logs/2_2_power_grid.log

$(2)/3_1_global_place.stamp: $(2)/2_2_power_grid.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(LIBRARY_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/global_place.tcl flow/scan/stitch.tcl constraints/$(1)/flow.sdc

$(2)/3_1_global_place.odb $(2)/3_1_global_place.def &: $(2)/3_1_global_place.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(2)/logs/3_1_global_place.log

$(2)/3_2_detail_place.stamp: $(2)/3_1_global_place.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(LIBRARY_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/detail_place.tcl constraints/$(1)/flow.sdc

$(2)/3_2_detail_place.odb $(2)/3_2_detail_place.def &: $(2)/3_2_detail_place.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(2)/logs/3_2_detail_place.log

$(2)/3_2_detail_place.png.stamp: $(2)/3_2_detail_place.def $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/lef.tcl flow/picture.tcl

$(2)/3_2_detail_place.png: $(2)/3_2_detail_place.png.stamp
	@mkdir -p $(2)/logs
	QT_QPA_PLATFORM=offscreen DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) STAGE=3_2_detail_place \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(2)/logs/picture.log

endef

$(eval $(call stages,efpga_tile,$(TILE),$(TILE_RTL),))
$(eval $(call stages,efpga_top,$(TOP),$(TOP_RTL),$(TILE_VIEWS)))

# TILE VIEWS
$(TILE)/views.stamp: $(TILE)/3_2_detail_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LIBRARY_SCRIPTS) \
	    flow/efpga_tile/abstract.tcl flow/efpga_tile/timing_view.tcl constraints/efpga_tile/flow.sdc

$(TILE_VIEWS) &: $(TILE)/views.stamp
	DESIGN_NAME=efpga_tile RESULTS_DIR=$(TILE) \
	    $(LAYOUT) flow/efpga_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract.log
	for corner in SS TT FF; do \
	    DESIGN_NAME=efpga_tile RESULTS_DIR=$(TILE) CORNER=$$corner \
	        $(LAYOUT) flow/efpga_tile/timing_view.tcl 2>&1 | tee $(TILE)/logs/timing_view_$$corner.log; \
	done

clean:
	rm -rf $(TILE) $(TOP)
