# Keep the Makefile's default goal, wherever this file is included.
scan_replay_default_goal := $(.DEFAULT_GOAL)

SCAN_REPLAY := $(CHECKS)/scan_replay
SCAN_ENGINE := $(CHECKS)/scan_engine
SCAN_LEVELS := efpga_tile efpga_top
SCAN_TIMEOUT ?= 7200

# The capture patterns of each level. Set it empty to replay the flush
# patterns alone.
SCAN_CAPTURE ?= $(SCAN_ENGINE)/{level}.patterns.json

.PHONY: scan-chains scan-replay scan-replay-flip scan-fault-confirm

# CHAIN LISTS
scan-chains: $(TOP_NETLIST) $(TILE_NETLIST)
	$(PYTHON) scripts/scan_chains.py --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) --lists handoff/scan

# TESTER FILES
# The flush patterns come from the chains traced in the netlists, and the
# committed chain lists must match the same trace.
$(SCAN_REPLAY)/flush.stamp: $(TOP_NETLIST) $(TILE_NETLIST) scripts/scan_chains.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --check handoff/scan --flush $(@D) | tee $(@D)/chains.txt
	@touch $@

$(SCAN_REPLAY)/%.stil: $(SCAN_REPLAY)/flush.stamp scripts/scan_tester.py FORCE
	@capture='$(subst {level},$*,$(SCAN_CAPTURE))'; \
	if [ -n "$$capture" ] && [ ! -f "$$capture" ]; then \
	    echo "FAIL $*: no capture patterns in $$capture"; exit 1; \
	fi; \
	$(PYTHON) scripts/scan_tester.py $(@D)/$*.flush.json $$capture \
	    --netlist $(if $(filter efpga_tile,$*),$(TILE_NETLIST),$(TOP_NETLIST)) --output $@

# REPLAY
scan-replay: $(SCAN_LEVELS:%=$(SCAN_REPLAY)/%.stil) $(CELL_MODELS)
	$(PYTHON) scripts/scan_replay.py $(foreach level,$(SCAN_LEVELS),--level $(level) $(SCAN_REPLAY)/$(level).stil) \
	    --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) --models $(CELL_MODELS) \
	    --simulate '$(SIMULATE_CHECK)' --output $(SCAN_REPLAY) --timeout $(SCAN_TIMEOUT) \
	    --summary $(SCAN_REPLAY)/summary.json | tee $(SCAN_REPLAY)/replay.txt

# One expected scan_out bit of each level flipped in a copy: the replay
# must report exactly that bit.
scan-replay-flip: $(SCAN_LEVELS:%=$(SCAN_REPLAY)/%.stil) $(CELL_MODELS)
	$(PYTHON) scripts/scan_replay.py $(foreach level,$(SCAN_LEVELS),--level $(level) $(SCAN_REPLAY)/$(level).stil) \
	    --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) --models $(CELL_MODELS) \
	    --simulate '$(SIMULATE_CHECK)' --output $(SCAN_REPLAY)/flip --timeout $(SCAN_TIMEOUT) \
	    --flip 'scan_out[3]' | tee $(SCAN_REPLAY)/flip.txt

# FAULTS
# Samples of the pattern generator's fault list, replayed with each fault
# forced on its net.
scan-fault-confirm: $(SCAN_LEVELS:%=$(SCAN_REPLAY)/%.stil) $(CELL_MODELS)
	$(PYTHON) scripts/fault_confirm.py \
	    $(foreach level,$(SCAN_LEVELS),--level $(level) $(SCAN_REPLAY)/$(level).stil $(SCAN_ENGINE)/$(level).fault_samples.json) \
	    --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) --models $(CELL_MODELS) \
	    --simulate '$(SIMULATE_CHECK)' --output $(SCAN_REPLAY)/faults --timeout $(SCAN_TIMEOUT) \
	    | tee $(SCAN_REPLAY)/faults.txt

.DEFAULT_GOAL := $(scan_replay_default_goal)
