# SIMULATION
# The project's own gate-level checks run in four states from unknown, with
# the cells' timing left out. One thread each: the runs take seconds.
SIMULATE_CHECK = poppy sim -nospecify --threads 1 --top {top} -f {files}

.PHONY: simulate-command
simulate-command:
	@echo '$(SIMULATE_CHECK)'

# FLAT TIMING
# The layout tool's timer reads both netlists with their parasitics in
# about a minute a scene, where OpenSTA took several.
FLAT_TIMING = laypnr -threads 1 -no_splash -exit
