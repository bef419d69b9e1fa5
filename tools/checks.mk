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

# MUTANT EQUIVALENCE
# Synthesis and the equivalence checker prove the top's surviving mutants
# equal to the RTL at the ports that the cases name; two copies that differ
# must be found different.
.PHONY: check-mutant-equivalence
check-mutant-equivalence:
	@mkdir -p $(CHECKS)
	$(PYTHON) tools/mutant_equivalence.py tests/cases/mutant_equivalence/cases.toml \
	    --output $(CHECKS)/mutant_equivalence --threads 2 | tee $(CHECKS)/mutant_equivalence.txt
