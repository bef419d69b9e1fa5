#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

FUNCTION_JOBS=${FUNCTION_JOBS:-14}    # one core short of the machine, for the steps beside it
JOBS=${JOBS:-8}
LOGS=build/ci
FUNCTION_OUT=$LOGS/function

rm -rf "$LOGS"
mkdir -p "$LOGS"
: > "$LOGS/started"
: > "$LOGS/verdicts"

# Steps run side by side, so each writes its own log, which is printed whole
# when the step ends.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=PASS
    echo "$name" >> "$LOGS/started"
    "$@" > "$LOGS/$name.log" 2>&1 || verdict=FAIL
    (
        flock 9
        echo "== $name: $*"
        cat "$LOGS/$name.log"
        echo "== $verdict $name ($((SECONDS - start)) s, started at $start s)"
        echo "$verdict $name" >> "$LOGS/verdicts"
    ) 9> "$LOGS/print.lock"
}

# The top's mutant proof holds about 35 GB for a quarter of an hour, so the
# steps that take a few GB wait until it is over: the mutant runs have begun,
# which happens after the proof, and 24 GB is free again. They go on at once
# if the function step ends first.
available_gb() {
    awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo
}

wait_for_proof() {
    while kill -0 "$function_pid" 2> /dev/null; do
        if [ -d "$FUNCTION_OUT/mutants/runs" ] && [ "$(available_gb)" -ge 24 ]; then
            break
        fi
        sleep 5
    done
    echo "== larger steps start at $SECONDS s"
}

# SPECIFICATION, BENCH, COVERAGE AND MUTANTS
# The longest step, started first. Its own time is set by the mutant proof,
# which runs on one core.
step function signoff run signoff/efpga_top.toml -j "$FUNCTION_JOBS" --out "$FUNCTION_OUT" \
    --only lock,design,bench,coverage,mutants &
function_pid=$!

# Steps of about 1 GB or less run beside it at low priority.
(
    renice -n 10 -p "$BASHPID" > /dev/null

    # PROJECT SCRIPTS AND THEIR OWN TESTS
    for test in tests/test_*.py; do
        step "$(basename "$test" .py)" python3 "$test"
    done

    # THE RING CONTROLLER'S SETTLING RULE
    step settle make check-settle

    # EQUIVALENCE OF THE TOP'S SURVIVING MUTANTS
    step mutant-equivalence make check-mutant-equivalence

    # TILE THROUGH GLOBAL PLACEMENT
    step tile-flow make ci-flow
    step tile-equivalence python3 tools/equivalence.py efpga_tile build/efpga_tile/3_1_global_place.odb \
        --threads "$JOBS"
    step tile-floorplan python3 scripts/check_floorplan.py efpga_tile build/efpga_tile/3_1_global_place.def \
        --settings flow/efpga_tile/settings.tcl

    # TILE EARLY SIGN-OFF
    # Two timers at a time keep it near 1 GB; it still ends long before the proof.
    step tile-early signoff run signoff/efpga_tile.toml -j 2 --early build/efpga_tile/3_1_global_place.def
)

wait_for_proof

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
# Synthesis of the top takes the tile's views, so it routes the tile first.
step top-synthesis make efpga_top-synth
step top-reset-reach make check-reset-reach RESET_REACH_NETLIST=build/efpga_top/1_synth.v
step top-early signoff run signoff/efpga_top.toml -j "$JOBS" --early build/efpga_top/1_synth.v

wait

# A step that left no verdict counts as failed.
echo
passed=$(grep -c '^PASS' "$LOGS/verdicts")
failed=$(($(wc -l < "$LOGS/started") - passed))
echo "check.sh took $SECONDS s"
if [ "$failed" -ne 0 ]; then
    echo "failed: $(sort "$LOGS/started" | comm -23 - <(grep '^PASS' "$LOGS/verdicts" | cut -d' ' -f2 | sort) | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
