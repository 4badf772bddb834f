#!/usr/bin/env bash
# Project test sequence
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "test: $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "test: $name PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "test: $name FAIL ($((SECONDS - start)) s)"
    fi
}

# Reference model
step model make --no-print-directory model-test

# Unit testbenches of the datapath and the front end
step units make --no-print-directory unit-tests

# Testbench, coverage and mutants of the two-lane block on the RTL
step function signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Synthesis to global placement, with the floorplan, constraint and spare checks
step place make --no-print-directory place

# Equivalence of the placed netlist with the RTL
step equivalence make --no-print-directory equivalence

# Early sign-off of the placed layout
step early make --no-print-directory early

# The same for the three-lane derivative, whose coverage and mutants its whole sign-off judges
step function_lanes3 signoff run signoff/pimc_lanes3.toml --only lock,design,bench --out build/ci/function_lanes3
step place_lanes3 make --no-print-directory place LEVEL=pimc_lanes3
step equivalence_lanes3 make --no-print-directory equivalence LEVEL=pimc_lanes3
step early_lanes3 make --no-print-directory early LEVEL=pimc_lanes3

if [ -n "$failures" ]; then
    echo "test: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
