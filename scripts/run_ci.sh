#!/usr/bin/env bash
# =============================================================================
# run_ci.sh: continuous-integration checks of msap_chip
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name (see $LOGS/$name.log)"
        tail -n 25 "$LOGS/$name.log"
    fi
}

# Bench, coverage and mutants, alone on the machine: a mutant whose proof
# runs out of time under the flow's load counts as a survivor
make --no-print-directory test-function > "$LOGS/function.log" 2>&1
record function $?

# ECO 1: the patches apply, the patched cases are the generator's, and the
# patched RTL passes the same function checks
make --no-print-directory eco1-cases > "$LOGS/eco1-cases.log" 2>&1
record eco1-cases $?
make --no-print-directory test-eco1-function > "$LOGS/eco1-function.log" 2>&1
record eco1-function $?

# The long hold-off run of ECO 1 is one simulation thread, so it runs beside
# the placement
( make --no-print-directory test-eco1-long && make --no-print-directory test-eco1-long-fault ) \
    > "$LOGS/eco1-long.log" 2>&1 &
long_job=$!

# Flow through placement and its checks
make --no-print-directory place > "$LOGS/place.log" 2>&1
record place $?
wait $long_job
record eco1-long $?
make --no-print-directory check-floorplan > "$LOGS/check-floorplan.log" 2>&1
record check-floorplan $?
make --no-print-directory check-floorplan-fault > "$LOGS/check-floorplan-fault.log" 2>&1
record check-floorplan-fault $?
make --no-print-directory test-early > "$LOGS/early.log" 2>&1
record early $?

# Four-state reset check and its failing case
make --no-print-directory test-xcheck > "$LOGS/xcheck.log" 2>&1
record xcheck $?

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
