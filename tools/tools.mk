THREADS ?= 6

# SYNTHESIS
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)
