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
CLOSING_SCRIPTS := flow/corners.tcl flow/modes.tcl flow/reports.tcl
MODE_SDCS := flow shift capture

PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
SRAM_LEF := $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: all synth floorplan place cts route eco final pictures ci-flow clean FORCE
all: final pictures

synth: efpga_tile-synth efpga_top-synth
floorplan: efpga_tile-floorplan efpga_top-floorplan
place: efpga_tile-place efpga_top-place
cts: efpga_tile-cts efpga_top-cts
route: efpga_tile-route efpga_top-route
eco: efpga_tile-eco efpga_top-eco
final: efpga_tile-final efpga_top-final
pictures: $(TILE)/3_2_detail_place.png $(TOP)/3_2_detail_place.png $(TILE)/final.png $(TOP)/final.png

# The tile runs through global placement in CI
ci-flow: $(TILE)/3_1_global_place.odb

FORCE:

# STAGES
# Each stage has a stamp with the hashes of its inputs and scripts. The
# stamp is rewritten only when one of them changes, so a stage reruns on a
# change of content and not of date.
# $(1) level, $(2) build folder, $(3) RTL, $(4) views of the level's macros,
# $(5) LEF and GDS of the level's macros, $(6) macros without a layout
define stages

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final
$(1)-synth: $(2)/1_synth.v
$(1)-floorplan: $(2)/2_2_power_grid.odb
$(1)-place: $(2)/3_2_detail_place.odb
$(1)-cts: $(2)/4_cts.odb
$(1)-route: $(2)/5_2_route.odb
$(1)-eco: $(2)/5_3_eco.odb
$(1)-final: $(2)/final.gds $(2)/final.png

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

$(2)/4_cts.stamp: $(2)/3_2_detail_place.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(CLOSING_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/clock_tree.tcl tools/layout_options.tcl $$(MODE_SDCS:%=constraints/$(1)/%.sdc)

$(2)/4_cts.odb $(2)/4_cts.def &: $(2)/4_cts.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/clock_tree.tcl 2>&1 | tee $(2)/logs/4_cts.log

$(2)/5_2_route.stamp: $(2)/4_cts.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(CLOSING_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/route.tcl $$(MODE_SDCS:%=constraints/$(1)/%.sdc)

$(2)/5_2_route.odb $(2)/5_2_route.def &: $(2)/5_2_route.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/route.tcl 2>&1 | tee $(2)/logs/5_route.log

$(2)/5_3_eco.stamp: $(2)/5_2_route.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(CLOSING_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/eco.tcl $$(MODE_SDCS:%=constraints/$(1)/%.sdc)

$(2)/5_3_eco.odb $(2)/5_3_eco.def &: $(2)/5_3_eco.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/eco.tcl 2>&1 | tee $(2)/logs/5_3_eco.log

$(2)/final.stamp: $(2)/5_3_eco.odb $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(CLOSING_SCRIPTS) \
	    flow/$(1)/settings.tcl flow/finish.tcl $$(MODE_SDCS:%=constraints/$(1)/%.sdc)

$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.sdc $(2)/final.spef &: $(2)/final.stamp
	@mkdir -p $(2)/logs
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) \
	    $$(LAYOUT) flow/finish.tcl 2>&1 | tee $(2)/logs/6_final.log

$(2)/final.gds.stamp: $(2)/final.def $(5) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/gds.py

$(2)/final.gds: $(2)/final.gds.stamp
	$$(PYTHON) flow/gds.py $(2)/final.def $$@ --technology $(PLATFORM)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$(CELL_LEFS) $$(filter %.lef,$(5))) \
	    $$(addprefix --gds ,$(CELL_GDS) $$(filter %.gds,$(5))) \
	    --allow-empty '$(6)' 2>&1 | tee $(2)/logs/gds.log

$(2)/final.png.stamp: $(2)/final.def $(4) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/lef.tcl flow/picture.tcl

$(2)/final.png: $(2)/final.png.stamp
	QT_QPA_PLATFORM=offscreen DESIGN_NAME=$(1) RESULTS_DIR=$(2) TILE_DIR=$(TILE) STAGE=final \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(2)/logs/final_picture.log

endef

$(eval $(call stages,efpga_tile,$(TILE),$(TILE_RTL),,,^$$$$))
$(eval $(call stages,efpga_top,$(TOP),$(TOP_RTL),$(TILE_VIEWS),$(SRAM_LEF) $(TILE)/efpga_tile.lef $(TILE)/final.gds,^fakeregfile_))

# TILE VIEWS
# The top takes the tile's abstract and timing views from its routed
# database and parasitics.
$(TILE)/views.stamp: $(TILE)/final.odb $(TILE)/final.spef FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LIBRARY_SCRIPTS) \
	    flow/efpga_tile/abstract.tcl flow/efpga_tile/timing_view.tcl constraints/efpga_tile/flow.sdc

$(TILE_VIEWS) &: $(TILE)/views.stamp
	DESIGN_NAME=efpga_tile RESULTS_DIR=$(TILE) \
	    $(LAYOUT) flow/efpga_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract.log
	for corner in SS TT FF; do \
	    DESIGN_NAME=efpga_tile RESULTS_DIR=$(TILE) CORNER=$$corner \
	        $(LAYOUT) flow/efpga_tile/timing_view.tcl 2>&1 | tee $(TILE)/logs/timing_view_$$corner.log; \
	done

# BUMP SOURCES
# Sign-off feeds the top's IR drop from the bump array over its M9 straps.
# The committed list is regenerated whenever the top's grid changes.
.PHONY: bump-sources
bump-sources: $(TOP)/2_2_power_grid.def
	$(PYTHON) scripts/bump_sources.py $< --output signoff/efpga_top.sources.toml

clean:
	rm -rf $(TILE) $(TOP)

# SIGN-OFF
# A whole run of each level, the tile first since the top needs its verdict,
# then the project's own checks on the final netlists.
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff: final
	signoff run signoff/efpga_tile.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/efpga_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

include scripts/checks.mk
include scripts/bist_test.mk
include scripts/handoff.mk
include scripts/scan_replay.mk
include scripts/scan_test.mk
