# Keep the Makefile's default goal, wherever this file is included.
checks_default_goal := $(.DEFAULT_GOAL)

include tools/checks.mk

PYTHON ?= python3
CHECKS := build/checks
CHECK_THREADS ?= 4

# INPUTS
# A level's final netlist and parasitics once its layout is finished, else a
# netlist written from its placed DEF. Clocks count as built when both levels
# are final. Each can be named on the command line instead, with {corner}
# standing for slow or fast in a parasitics file.
TILE_DEF ?= build/efpga_tile/3_2_detail_place.def
TOP_DEF ?= build/efpga_top/3_2_detail_place.def
TILE_LEF ?= build/efpga_tile/efpga_tile.lef
final_or_placed = $(or $(wildcard build/$(1)/final.v),$(CHECKS)/$(1)/netlist.v)
TILE_NETLIST ?= $(call final_or_placed,efpga_tile)
TOP_NETLIST ?= $(call final_or_placed,efpga_top)
TILE_SPEF ?= $(wildcard build/efpga_tile/final.spef)
TOP_SPEF ?= $(wildcard build/efpga_top/final.spef)
CLOCK_TREE ?= $(if $(and $(wildcard build/efpga_tile/final.v),$(wildcard build/efpga_top/final.v)),1,0)
TILE_REPORT ?= build/signoff/efpga_tile/report.json
TOP_REPORT ?= build/signoff/efpga_top/report.json
CELL_MODELS := $(CHECKS)/models/cells.f

OWN_CHECKS := check-flat-timing check-scan-shift check-reset-x check-reset-reach check-bist-netlist check-vt-share check-ir-split check-views check-settle check-mutant-equivalence
.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails at the end if one did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# NETLISTS AND MODELS
$(CHECKS)/efpga_tile/netlist.v: $(TILE_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=efpga_tile DEF=$< NETLIST=$@ \
	    openroad -no_splash -exit scripts/write_netlist.tcl > $(@D)/netlist.log

$(CHECKS)/efpga_top/netlist.v: $(TOP_DEF) $(TILE_LEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=efpga_top DEF=$< TILE_LEF=$(TILE_LEF) NETLIST=$@ \
	    openroad -no_splash -exit scripts/write_netlist.tcl > $(@D)/netlist.log

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(@D)

# CHECKS
check-flat-timing: $(TOP_NETLIST) $(TILE_NETLIST)
	@mkdir -p $(CHECKS)
	OUTPUT=$(CHECKS)/flat_timing TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
	    TOP_SPEF='$(TOP_SPEF)' TILE_SPEF='$(TILE_SPEF)' CLOCK_TREE=$(CLOCK_TREE) JOBS=$(CHECK_THREADS) \
	    $(FLAT_TIMING) scripts/flat_timing.tcl | tee $(CHECKS)/flat_timing.txt

check-scan-shift: $(TOP_NETLIST) $(TILE_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --models $(CELL_MODELS) --simulate '$(SIMULATE_CHECK)' --output $(CHECKS)/scan_shift \
	    | tee $(CHECKS)/scan_shift.txt

check-reset-x: $(TOP_NETLIST) $(TILE_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/reset_x.py --run rtl designs/efpga_top.json --run netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    --models $(CELL_MODELS) --simulate '$(SIMULATE_CHECK)' --output $(CHECKS)/reset_x \
	    | tee $(CHECKS)/reset_x.txt

# A netlist named in RESET_REACH_NETLIST is checked as it is, and is never
# built, so that the check cannot start a synthesis or layout of its own.
RESET_REACH_NETLIST ?=
TILE_LIBERTY ?= build/efpga_tile/efpga_tile_slow.lib
SRAM_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

check-reset-reach: $(if $(RESET_REACH_NETLIST),,$(TOP_NETLIST))
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/reset_reach.py $(or $(RESET_REACH_NETLIST),$(TOP_NETLIST)) \
	    --liberty $(TILE_LIBERTY) --liberty $(SRAM_LIBERTY) | tee $(CHECKS)/reset_reach.txt

check-bist-netlist: $(TOP_NETLIST) $(TILE_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/bist_netlist.py --run netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    --models $(CELL_MODELS) --simulate '$(SIMULATE_CHECK)' --output $(CHECKS)/bist_netlist \
	    | tee $(CHECKS)/bist_netlist.txt

check-vt-share: $(TOP_NETLIST) $(TILE_NETLIST)
	$(PYTHON) scripts/vt_share.py $(TOP_NETLIST) --block efpga_tile=$(TILE_NETLIST) --macro fakeregfile_128x64 \
	    | tee $(CHECKS)/vt_share.txt

# The ring controller's settling rule, on its RTL, from a unit bench.
check-settle:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/settle_check.py --simulate '$(SIMULATE_CHECK)' --output $(CHECKS)/settle \
	    | tee $(CHECKS)/settle.txt

check-ir-split:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/ir_split.py --tile $(TILE_REPORT) --top $(TOP_REPORT) | tee $(CHECKS)/ir_split.txt

.DEFAULT_GOAL := $(checks_default_goal)
