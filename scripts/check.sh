#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "== FAIL $name ($((SECONDS - start)) s)"
    fi
}

# PROJECT SCRIPTS AND THEIR OWN TESTS
for test in tests/test_*.py; do
    step "$(basename "$test" .py)" python3 "$test"
done

# THE RING CONTROLLER'S SETTLING RULE (unit bench, a second)
step settle make check-settle

# EQUIVALENCE OF THE TOP'S SURVIVING MUTANTS (about 20 s)
step mutant-equivalence make check-mutant-equivalence

# SPECIFICATION, BENCH, COVERAGE AND MUTANTS
step function signoff run signoff/efpga_top.toml -j "$JOBS" --only lock,design,bench,coverage,mutants

# TILE THROUGH GLOBAL PLACEMENT
step tile-flow make ci-flow
step tile-equivalence python3 tools/equivalence.py efpga_tile build/efpga_tile/3_1_global_place.odb --threads "$JOBS"
step tile-floorplan python3 scripts/check_floorplan.py efpga_tile build/efpga_tile/3_1_global_place.def \
    --settings flow/efpga_tile/settings.tcl
step tile-early signoff run signoff/efpga_tile.toml -j "$JOBS" --early build/efpga_tile/3_1_global_place.def

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
step top-synthesis make efpga_top-synth
step top-early signoff run signoff/efpga_top.toml -j "$JOBS" --early build/efpga_top/1_synth.v

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
