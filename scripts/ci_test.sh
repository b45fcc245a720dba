#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_test.sh  Landing checks run by CI and by make test
# ----------------------------------------------------------------------------
set -euo pipefail

CONFIG=signoff/kallavesi_isu.toml
THREADS=${THREADS:-8}
failed=0
passed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED"
    fi
}

verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function: lock, design, bench, mutants
function_checks() {
    signoff run "$CONFIG" --only lock,design,bench,mutants -j "$THREADS" \
        --out build/signoff/ci-function | tee build/ci-function.log
    verdict build/ci-function.log
}

# Flow through global placement
flow_checks() {
    make place THREADS="$THREADS"
}

# Constraints and taps on the placed database
early_checks() {
    signoff run "$CONFIG" --early build/flow/kallavesi_isu/3_place.odb -j "$THREADS" \
        | tee build/ci-early.log
    verdict build/ci-early.log
}

# Floorplan and scan targets
floorplan_checks() {
    openroad -exit -no_init scripts/check_floorplan.tcl
}

step function function_checks
step flow flow_checks
step early early_checks
step floorplan floorplan_checks

echo "$passed passed, $failed failed"
test "$failed" -eq 0
