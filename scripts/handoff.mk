# HAND-OFF VIEWS
# The views of efpga_top that the SoC receives, from the final layouts of
# both levels as they stand. The layouts appear only in a stamp of their
# hashes, never as prerequisites, so this target never remakes them. The
# stamp decides when the views are written again and fails if a layout is
# missing.
HANDOFF := build/handoff
HANDOFF_VIEWS := slow typical fast
HANDOFF_LIBS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/lib/efpga_top_$(view).lib $(HANDOFF)/lib/efpga_top_test_$(view).lib)
HANDOFF_MODES := func config shift capture bist
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/sdc/efpga_top_%.sdc)
HANDOFF_COPIES := $(HANDOFF)/efpga_top.gds $(HANDOFF)/netlist/efpga_top.v $(HANDOFF)/netlist/efpga_tile.v \
    $(HANDOFF)/spef/efpga_top.spef $(HANDOFF)/spef/efpga_tile.spef
HANDOFF_LAYOUTS := $(TOP)/final.odb $(TOP)/final.spef $(TOP)/final.v $(TOP)/final.gds \
    $(TILE)/final.v $(TILE)/final.spef $(TILE_VIEWS)
HANDOFF_SCRIPTS := $(wildcard flow/handoff/*.tcl) flow/libraries.tcl \
    $(HANDOFF_MODES:%=constraints/efpga_top/%.sdc) constraints/efpga_top/handoff_func.sdc \
    constraints/efpga_top/handoff_test.sdc

.PHONY: handoff handoff-update check-views
handoff: $(HANDOFF)/efpga_top.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES)

$(HANDOFF)/sources.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_LAYOUTS) $(HANDOFF_SCRIPTS)

# ABSTRACT
$(HANDOFF)/efpga_top.lef: $(HANDOFF)/sources.stamp
	@mkdir -p $(HANDOFF)/logs
	DESIGN_NAME=efpga_top RESULTS_DIR=$(TOP) HANDOFF_DIR=$(@D) \
	    $(LAYOUT) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF)/logs/abstract.log
	test -s $@

# TIMING VIEWS
# The functional view and the test view (shift and capture together) at
# each corner, each written in a session of its own.
# $(1) corner, $(2) view name, $(3) mode
define handoff_view
$(HANDOFF)/lib/$(2).lib: $(HANDOFF)/sources.stamp
	@mkdir -p $$(@D) $(HANDOFF)/logs
	DESIGN_NAME=efpga_top RESULTS_DIR=$(TOP) TILE_DIR=$(TILE) HANDOFF_DIR=$$(@D) CORNER=$(1) MODE=$(3) \
	    $$(LAYOUT) flow/handoff/timing_view.tcl 2>&1 | tee $(HANDOFF)/logs/$(2).log
	test -s $$@
endef

$(eval $(call handoff_view,SS,efpga_top_slow,func))
$(eval $(call handoff_view,TT,efpga_top_typical,func))
$(eval $(call handoff_view,FF,efpga_top_fast,func))
$(eval $(call handoff_view,SS,efpga_top_test_slow,test))
$(eval $(call handoff_view,TT,efpga_top_test_typical,test))
$(eval $(call handoff_view,FF,efpga_top_test_fast,test))

# CONSTRAINTS
$(HANDOFF)/sdc/efpga_top_%.sdc: $(HANDOFF)/sources.stamp
	@mkdir -p $(@D) $(HANDOFF)/logs
	DESIGN_NAME=efpga_top RESULTS_DIR=$(TOP) TILE_DIR=$(TILE) HANDOFF_DIR=$(@D) MODE=$* \
	    $(LAYOUT) flow/handoff/constraints.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$*.log
	test -s $@

# GDS, NETLISTS AND PARASITICS
# The top's GDS already holds the tile's cells. The kit's extraction rules
# have one corner, so one parasitics file a level serves SS, TT and FF, and
# the corner names link to it.
$(HANDOFF_COPIES) &: $(HANDOFF)/sources.stamp
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF)/spef
	cp $(TOP)/final.gds $(HANDOFF)/efpga_top.gds
	cp $(TOP)/final.v $(HANDOFF)/netlist/efpga_top.v
	cp $(TILE)/final.v $(HANDOFF)/netlist/efpga_tile.v
	cp $(TOP)/final.spef $(HANDOFF)/spef/efpga_top.spef
	cp $(TILE)/final.spef $(HANDOFF)/spef/efpga_tile.spef
	for level in efpga_top efpga_tile; do \
	    for corner in SS TT FF; do ln -sfn $$level.spef $(HANDOFF)/spef/$${level}_$$corner.spef; done; \
	done

# COMMITTED VIEWS
# The abstract and the timing views are small enough to commit, and sign-off
# compares the committed ones with those just built.
handoff-update: $(HANDOFF)/efpga_top.lef $(HANDOFF_LIBS)
	@mkdir -p handoff/lib
	cp $(HANDOFF)/efpga_top.lef handoff/efpga_top.lef
	cp $(HANDOFF_LIBS) handoff/lib/

# A whole sign-off compares the committed views with the built ones, so it
# writes them first, once the layouts are final.
.PHONY: handoff-after-final
signoff: handoff-after-final
handoff-after-final: final
	$(MAKE) --no-print-directory handoff

# CHECK
# A few port arcs of every view against the routed top's own timing of the
# same ports at the same corner.
check-views: $(HANDOFF)/efpga_top.lef $(HANDOFF_LIBS)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_views.py $(HANDOFF_LIBS) --lef $(HANDOFF)/efpga_top.lef \
	    --reports $(HANDOFF)/check --timer '$(FLAT_TIMING)' --layout $(TOP) --tile $(TILE) \
	    | tee $(CHECKS)/check_views.txt
