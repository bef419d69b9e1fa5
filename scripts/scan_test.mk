# Keep the Makefile's default goal, wherever this file is included.
scan_test_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
SCAN_ENGINE_DIR ?= build/checks/scan_engine
SCAN_ENGINE := $(SCAN_ENGINE_DIR)/fault_sim
SCAN_TILE_NETLIST ?= build/efpga_tile/final.v
SCAN_TOP_NETLIST ?= build/efpga_top/final.v
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_SOLVER ?= z3
SCAN_SCRIPTS := scripts/scan_patterns.py scripts/fault_sim.py scripts/scan_topup.py scripts/netlist.py

.PHONY: scan-engine scan-patterns scan-coverage scan-inputs
scan-engine: $(SCAN_ENGINE)
scan-patterns: $(SCAN_ENGINE_DIR)/efpga_tile.patterns.json $(SCAN_ENGINE_DIR)/efpga_top.patterns.json

# ENGINE
$(SCAN_ENGINE): scripts/fault_sim.cpp
	@mkdir -p $(@D)
	$(CXX) -O2 -std=c++17 -pthread -Wall -o $@ $<

# INPUTS
# The netlists are read where they are and never remade from here, since
# that would start the layout. A stamp of their content stands in for them.
$(SCAN_ENGINE_DIR)/efpga_tile.inputs: scan-inputs
	@$(PYTHON) scripts/stamp.py --setting "seed $(SCAN_SEED)" $@ $(SCAN_TILE_NETLIST) $(SCAN_SCRIPTS)

$(SCAN_ENGINE_DIR)/efpga_top.inputs: scan-inputs
	@$(PYTHON) scripts/stamp.py --setting "seed $(SCAN_SEED)" $@ $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	    $(SCAN_SCRIPTS)

# PATTERNS
# The tile keeps capture patterns 256 at a time while they gain. The top
# keeps random patterns 64 at a time while a step finds 0.5% of its faults,
# then adds SAT patterns for the faults left, 768 capture patterns in all
# at most, so that its replay takes minutes.
$(SCAN_ENGINE_DIR)/efpga_tile.patterns.json: $(SCAN_ENGINE_DIR)/efpga_tile.inputs $(SCAN_ENGINE)
	$(PYTHON) scripts/scan_patterns.py efpga_tile --tile-netlist $(SCAN_TILE_NETLIST) --seed $(SCAN_SEED) \
	    --patterns 6144 --step 256 --engine $(SCAN_ENGINE) --threads $(SCAN_THREADS) --output $@

$(SCAN_ENGINE_DIR)/efpga_top.patterns.json: $(SCAN_ENGINE_DIR)/efpga_top.inputs $(SCAN_ENGINE)
	$(PYTHON) scripts/scan_patterns.py efpga_top --tile-netlist $(SCAN_TILE_NETLIST) \
	    --top-netlist $(SCAN_TOP_NETLIST) --seed $(SCAN_SEED) --patterns 512 --step 64 --min-gain 0.5 \
	    --top-up --most 768 --solver $(SCAN_SOLVER) --engine $(SCAN_ENGINE) --threads $(SCAN_THREADS) --output $@

# COVERAGE
# Both levels run, and the target fails at the end if either missed. The
# top's run adds the tile's figures once for every tile instance.
scan-coverage: scan-patterns
	@failed=""; \
	$(PYTHON) scripts/fault_sim.py $(SCAN_ENGINE_DIR)/efpga_tile.patterns.json \
	    --tile-netlist $(SCAN_TILE_NETLIST) --engine $(SCAN_ENGINE) --threads $(SCAN_THREADS) \
	    --solver $(SCAN_SOLVER) --output $(SCAN_ENGINE_DIR) | tee $(SCAN_ENGINE_DIR)/efpga_tile.coverage.log || failed="$$failed efpga_tile"; \
	$(PYTHON) scripts/fault_sim.py $(SCAN_ENGINE_DIR)/efpga_top.patterns.json \
	    --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --engine $(SCAN_ENGINE) \
	    --threads $(SCAN_THREADS) --solver $(SCAN_SOLVER) --tile-coverage $(SCAN_ENGINE_DIR)/efpga_tile.coverage.json \
	    --output $(SCAN_ENGINE_DIR) | tee $(SCAN_ENGINE_DIR)/efpga_top.coverage.log || failed="$$failed efpga_top"; \
	if [ -n "$$failed" ]; then echo "scan-coverage: below target or not run:$$failed"; exit 1; fi; \
	echo "scan-coverage: both levels at target"

.DEFAULT_GOAL := $(scan_test_default_goal)
