#!/usr/bin/env bash
# Project test sequence
set -u
cd "$(dirname "$0")/.."

# Six threads a level keep the two levels side by side within twelve of the machine's fifteen cores
THREADS=${THREADS:-6}

ci=build/ci
console=$ci/.console.lock
mkdir -p $ci
rm -f $ci/lanes2.log $ci/lanes2.steps $ci/lanes3.log $ci/lanes3.steps
exec 3>&1

# Print a line on the console, never inside a log that is being printed
say() {
    { flock 9; echo "$@" >&3; } 9> "$console"
}

# Run one named step and record its verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=PASS
    echo "test: $name: $*"
    say "test: $name started"
    "$@" || verdict=FAIL
    local seconds=$((SECONDS - start))
    echo "test: $name $verdict ($seconds s)"
    echo "$name $verdict $seconds" >> "$results"
    say "test: $name $verdict ($seconds s)"
    [ $verdict = PASS ]
}

# Two-lane level, with the model and unit tests, which write into its build/checks
two_lanes() {
    local failed=0

    # Reference model
    step model make --no-print-directory model-test || failed=1

    # Unit testbenches of the datapath and the front end
    step units make --no-print-directory unit-tests || failed=1

    # Testbench, coverage and mutants of the two-lane block on the RTL
    step function signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants -j "$THREADS" \
        --out build/ci/function || failed=1

    # Synthesis to global placement, with the floorplan, constraint and spare checks
    step place make --no-print-directory place THREADS="$THREADS" || failed=1

    # Equivalence of the placed netlist with the RTL
    step equivalence make --no-print-directory equivalence THREADS="$THREADS" || failed=1

    # Early sign-off of the placed layout
    step early make --no-print-directory early THREADS="$THREADS" || failed=1

    return $failed
}

# The same for the three-lane derivative, whose coverage and mutants its whole sign-off judges
three_lanes() {
    local failed=0

    # Datapath unit testbench at three lanes, with the folded loads and the update schedule
    step units_lanes3 make --no-print-directory unit-datapath_tb LEVEL=pimc_lanes3 || failed=1

    step function_lanes3 signoff run signoff/pimc_lanes3.toml --only lock,design,bench -j "$THREADS" \
        --out build/ci/function_lanes3 || failed=1
    step place_lanes3 make --no-print-directory place LEVEL=pimc_lanes3 THREADS="$THREADS" || failed=1
    step equivalence_lanes3 make --no-print-directory equivalence LEVEL=pimc_lanes3 THREADS="$THREADS" || failed=1
    step early_lanes3 make --no-print-directory early LEVEL=pimc_lanes3 THREADS="$THREADS" || failed=1
    return $failed
}

# Start both levels
# Their build folders are apart, and the CI steps are partial sign-offs, which take no sign-off lock.
declare -A chain_of steps_of
steps_of[lanes2]="model units function place equivalence early"
steps_of[lanes3]="units_lanes3 function_lanes3 place_lanes3 equivalence_lanes3 early_lanes3"
say "test: two and three lanes side by side at $THREADS threads each, logs in $ci/lanes2.log and $ci/lanes3.log"
start=$SECONDS
( results=$ci/lanes2.steps; two_lanes ) > $ci/lanes2.log 2>&1 &
chain_of[$!]=lanes2
( results=$ci/lanes3.steps; three_lanes ) > $ci/lanes3.log 2>&1 &
chain_of[$!]=lanes3

passed=0
failed=0
failures=""

# Print a level's log whole, then count its steps by the verdicts it recorded
# A step with no recorded verdict counts as a failure, and so does a level that ends with a non-zero
# exit although its steps passed.
finish() {
    local chain=$1
    local status=$2
    local name verdict seconds
    local -A recorded=()
    {
        flock 9
        echo "test: $chain ended with exit $status after $((SECONDS - start)) s, its log follows"
        cat $ci/$chain.log
        echo "test: end of $chain log"
    } 9> "$console"
    if [ -f $ci/$chain.steps ]; then
        while read -r name verdict seconds; do
            recorded[$name]="$verdict $seconds"
        done < $ci/$chain.steps
    fi
    local chain_failed=0
    for name in ${steps_of[$chain]}; do
        if [[ ${recorded[$name]:-} =~ ^PASS\ [0-9]+$ ]]; then
            passed=$((passed + 1))
        else
            [ -n "${recorded[$name]:-}" ] || echo "test: $name recorded no verdict"
            failed=$((failed + 1))
            failures="$failures $name"
            chain_failed=1
        fi
    done
    if [ $chain_failed -eq 0 ] && [ "$status" != 0 ]; then
        echo "test: $chain passed every step but ended with exit $status"
        failed=$((failed + 1))
        failures="$failures $chain"
    fi
}

# Wait for each level and print its log as it ends
while [ ${#chain_of[@]} -gt 0 ]; do
    pid=""
    wait -n -p pid "${!chain_of[@]}"
    status=$?
    [ -n "$pid" ] || break
    finish "${chain_of[$pid]}" $status
    unset "chain_of[$pid]"
done

# Wait for a level that wait -n lost, and take its status as it comes
for pid in "${!chain_of[@]}"; do
    wait "$pid"
    finish "${chain_of[$pid]}" $?
done

if [ -n "$failures" ]; then
    echo "test: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
