#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_test.sh  Landing checks run by CI and by make test
# ----------------------------------------------------------------------------
set -uo pipefail

CONFIG=signoff/kallavesi_isu.toml
CONFIG_1GHZ=signoff/kallavesi_isu_1ghz.toml
THREADS=${THREADS:-8}
LOGS=build/ci
PLACED=build/flow/kallavesi_isu/3_2_place_quick.odb
failed=0
passed=0

mkdir -p "$LOGS"

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED (log $LOGS/$name.log)"
        tail -n 30 "$LOGS/$name.log"
    fi
}

# A signoff run passes here with PASS, OPEN or PARTIAL as its last line
verdict() {
    tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ============================================================================
# Function checks and the flow side by side
# ============================================================================

# The bench, coverage and mutants take four threads, the flow the rest
(
    signoff run "$CONFIG" --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function \
        > "$LOGS/function.log" 2>&1
    verdict "$LOGS/function.log"
) &
function_pid=$!

make place-quick NUM_CORES=$((THREADS - 4)) > "$LOGS/flow.log" 2>&1
record flow $?

wait "$function_pid"
record function $?

# ============================================================================
# Checks on the placed database
# ============================================================================

signoff run "$CONFIG" --early "$PLACED" -j "$THREADS" \
    --out build/signoff/ci-early > "$LOGS/early.log" 2>&1
verdict "$LOGS/early.log"
record early $?

# The 1 GHz grade: its configuration and design description, and its
# constraints on the same placed database
signoff run "$CONFIG_1GHZ" --only lock,design -j "$THREADS" \
    --out build/signoff/ci-1ghz > "$LOGS/grade_1ghz.log" 2>&1
verdict "$LOGS/grade_1ghz.log"
record grade_1ghz $?

signoff run "$CONFIG_1GHZ" --early "$PLACED" -j "$THREADS" \
    --out build/signoff/ci-early-1ghz > "$LOGS/early_1ghz.log" 2>&1
verdict "$LOGS/early_1ghz.log"
record early_1ghz $?

PLACED_ODB="$PLACED" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$LOGS/floorplan.log" 2>&1
record floorplan $?

TARGETS_ODB="$PLACED" make check-targets TARGET_STAGES=existing > "$LOGS/targets.log" 2>&1
record targets $?

make scan-shift CHECK_THREADS="$THREADS" SCAN_ODB="$PLACED" > "$LOGS/scan.log" 2>&1
record scan $?

make reset-sim > "$LOGS/reset.log" 2>&1
record reset $?

echo "$passed passed, $failed failed"
test "$failed" -eq 0
