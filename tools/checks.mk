# SIMULATION
# The project's own gate-level checks run in four states from unknown, with
# the cells' timing left out. One thread each: the runs take seconds.
SIMULATE_CHECK = poppy sim -nospecify --threads 1 --top {top} -f {files}

.PHONY: simulate-command
simulate-command:
	@echo '$(SIMULATE_CHECK)'
