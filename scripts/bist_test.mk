# MEMORY BIST VECTORS
# Included by the Makefile after scripts/checks.mk, whose netlist names and
# simulator command it reuses. The netlists are not prerequisites, so that
# a replay never starts a layout run. The scripts fail on a missing file.
bist_test_default_goal := $(.DEFAULT_GOAL)

BIST := $(CHECKS)/bist
BIST_VECTORS := $(BIST)/bist.vectors
BIST_MODELS := $(BIST)/models/cells.f
BIST_SIMULATION = --models $(BIST_MODELS) --simulate '$(SIMULATE_CHECK)'

.PHONY: bist-vectors bist-replay bist-replay-rtl bist-faults

bist-vectors: $(BIST_VECTORS)

$(BIST_VECTORS): scripts/bist_vectors.py scripts/idcode.py rtl/top/jtag_tap.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/bist_vectors.py --output $@

$(BIST_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(@D)

# REPLAY
bist-replay: $(BIST_VECTORS) $(BIST_MODELS)
	$(PYTHON) scripts/bist_replay.py $(BIST_VECTORS) --run netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    $(BIST_SIMULATION) --output $(BIST)/replay | tee $(BIST)/replay.txt

bist-replay-rtl: $(BIST_VECTORS) $(BIST_MODELS)
	$(PYTHON) scripts/bist_replay.py $(BIST_VECTORS) --run rtl designs/efpga_top.json \
	    $(BIST_SIMULATION) --output $(BIST)/replay_rtl | tee $(BIST)/replay_rtl.txt

# FAULTS
# Every fault kind on all eight macros of the RTL, and on two macros a kind
# of the final netlist, one simulation at a time.
bist-faults: $(BIST_VECTORS) $(BIST_MODELS)
	$(PYTHON) scripts/bist_faults.py $(BIST_VECTORS) --run rtl designs/efpga_top.json \
	    --run netlist $(TOP_NETLIST) $(TILE_NETLIST) --share netlist=2 \
	    $(BIST_SIMULATION) --output $(BIST)/faults | tee $(BIST)/faults.txt

# A part of another release must fail at the IDCODE read and nowhere else:
# a copy of the top netlist that answers release 1.0's IDCODE, from the
# interface's table of releases.
BIST_OTHER_IDCODE ?= 0x1CE51001

.PHONY: bist-replay-idcode
bist-replay-idcode: $(BIST_VECTORS) $(BIST_MODELS)
	@mkdir -p $(BIST)/idcode
	$(PYTHON) scripts/netlist_edit.py idcode $(TOP_NETLIST) --answer $(BIST_OTHER_IDCODE) \
	    --output $(BIST)/idcode/efpga_top.idcode.v | tee $(BIST)/idcode.txt
	$(PYTHON) scripts/bist_replay.py $(BIST_VECTORS) --run other_release $(BIST)/idcode/efpga_top.idcode.v \
	    $(TILE_NETLIST) --expect idcode $(BIST_SIMULATION) --output $(BIST)/idcode | tee -a $(BIST)/idcode.txt

OWN_CHECKS += bist-replay bist-replay-idcode

.DEFAULT_GOAL := $(bist_test_default_goal)
