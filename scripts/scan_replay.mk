# Keep the Makefile's default goal, wherever this file is included.
scan_replay_default_goal := $(.DEFAULT_GOAL)

REPLAY_DIR := $(CHECKS)/scan_replay
REPLAY_LEVELS ?= efpga_tile efpga_top
REPLAY_TIMEOUT ?= 7200

# The pattern generator's files of each level. Set REPLAY_CAPTURE empty to
# replay the flush patterns alone.
REPLAY_CAPTURE ?= $(CHECKS)/scan_engine/{level}.patterns.json
REPLAY_FAULTS ?= $(CHECKS)/scan_engine/{level}.fault_samples.json

.PHONY: scan-chains scan-replay scan-replay-flip scan-fault-confirm

# CHAIN LISTS
scan-chains: $(TOP_NETLIST) $(TILE_NETLIST)
	$(PYTHON) scripts/scan_chains.py --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) --lists handoff/scan

# TESTER FILES
# The flush patterns come from the chains traced in the netlists, and the
# committed chain lists must match the same trace.
$(REPLAY_DIR)/flush.stamp: $(TOP_NETLIST) $(TILE_NETLIST) scripts/scan_chains.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --check handoff/scan --flush $(@D) | tee $(@D)/chains.txt
	@touch $@

$(REPLAY_DIR)/%.stil: $(REPLAY_DIR)/flush.stamp $(subst {level},%,$(REPLAY_CAPTURE)) scripts/scan_tester.py FORCE
	$(PYTHON) scripts/scan_tester.py $(@D)/$*.flush.json $(subst {level},$*,$(REPLAY_CAPTURE)) \
	    --netlist $(if $(filter efpga_tile,$*),$(TILE_NETLIST),$(TOP_NETLIST)) --output $@

# REPLAY
replay_levels = $(foreach level,$(REPLAY_LEVELS),--level $(level) $(REPLAY_DIR)/$(level).stil)
replay_inputs = --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) --models $(CELL_MODELS) \
    --simulate '$(SIMULATE_CHECK)' --timeout $(REPLAY_TIMEOUT)

scan-replay: $(REPLAY_LEVELS:%=$(REPLAY_DIR)/%.stil) $(CELL_MODELS)
	$(PYTHON) scripts/scan_replay.py $(replay_levels) $(replay_inputs) --output $(REPLAY_DIR) \
	    --summary $(REPLAY_DIR)/summary.json | tee $(REPLAY_DIR)/replay.txt

# One expected scan_out bit of each level flipped in a copy: the replay
# must report exactly that bit.
scan-replay-flip: $(REPLAY_LEVELS:%=$(REPLAY_DIR)/%.stil) $(CELL_MODELS)
	$(PYTHON) scripts/scan_replay.py $(replay_levels) $(replay_inputs) --output $(REPLAY_DIR)/flip \
	    --flip 'scan_out[3]' | tee $(REPLAY_DIR)/flip.txt

# FAULTS
# Samples of the pattern generator's fault list, replayed with each fault
# put in.
scan-fault-confirm: $(REPLAY_LEVELS:%=$(REPLAY_DIR)/%.stil) $(CELL_MODELS)
	$(PYTHON) scripts/fault_confirm.py \
	    $(foreach level,$(REPLAY_LEVELS),--level $(level) $(REPLAY_DIR)/$(level).stil $(subst {level},$(level),$(REPLAY_FAULTS))) \
	    $(replay_inputs) --output $(REPLAY_DIR)/faults | tee $(REPLAY_DIR)/faults.txt

# NEGATIVE CASES
# Copies of the final top netlist with one known change. Each target passes
# only if the replay of the top's tester file fails in the way that the
# change must make it fail, and fails if the edit finds nothing to change.
REPLAY_CASES := $(REPLAY_DIR)/cases
# Release 1.0's IDCODE, from the interface's table of releases
OTHER_RELEASE_IDCODE ?= 0x1CE51001
# The test-point mutant of run signoff-5: block RAM 4's observation register
# with its capture enable tied off, so that it holds in test mode
HOLD_REGISTER ?= g_bram[4].u_bram.observe_q
case_replay = $(PYTHON) scripts/scan_replay.py --level efpga_top $(REPLAY_DIR)/efpga_top.stil \
    --tile-netlist $(TILE_NETLIST) --models $(CELL_MODELS) --simulate '$(SIMULATE_CHECK)' --timeout $(REPLAY_TIMEOUT)

.PHONY: scan-replay-idcode scan-replay-observe-hold

# A part of another release must fail at the IDCODE read and nowhere else.
scan-replay-idcode: $(REPLAY_DIR)/efpga_top.stil $(CELL_MODELS)
	@mkdir -p $(REPLAY_CASES)
	$(PYTHON) scripts/netlist_edit.py idcode $(TOP_NETLIST) --answer $(OTHER_RELEASE_IDCODE) \
	    --output $(REPLAY_CASES)/efpga_top.idcode.v | tee $(REPLAY_CASES)/idcode.txt
	$(case_replay) --top-netlist $(REPLAY_CASES)/efpga_top.idcode.v --expect idcode \
	    --output $(REPLAY_CASES)/idcode | tee -a $(REPLAY_CASES)/idcode.txt

scan-replay-observe-hold: $(REPLAY_DIR)/efpga_top.stil $(CELL_MODELS)
	@mkdir -p $(REPLAY_CASES)
	$(PYTHON) scripts/netlist_edit.py hold $(TOP_NETLIST) --register '$(HOLD_REGISTER)' \
	    --output $(REPLAY_CASES)/efpga_top.observe_hold.v | tee $(REPLAY_CASES)/observe_hold.txt
	$(case_replay) --top-netlist $(REPLAY_CASES)/efpga_top.observe_hold.v --expect mismatches \
	    --output $(REPLAY_CASES)/observe_hold | tee -a $(REPLAY_CASES)/observe_hold.txt

# The scan test must pass on the final netlists before a hand-off.
OWN_CHECKS += scan-replay scan-replay-idcode scan-replay-observe-hold

.DEFAULT_GOAL := $(scan_replay_default_goal)
