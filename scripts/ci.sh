#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the passed and failed counts.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s: $*" > "build/ci/$name.verdict"
    else
        echo "FAIL $name $((SECONDS - start)) s: $*" > "build/ci/$name.verdict"
    fi
}

# The sources' checks and the flow run side by side, each on its own share of the cores.
sources_lane() {
    # MODEL AND VECTORS
    step vectors bash -c 'python3 model/gen_vectors.py && git diff --exit-code --stat -- tests/cases'

    # UNIT BENCHES
    step unit-arith bash tests/unit/run_arith.sh
    step unit-io bash tb/unit/run.sh
    step unit-engine bash tb/unit/engine_run.sh

    # SIGN-OFF: LOCK, DESIGN, BENCH, MUTANTS AND COVERAGE
    step signoff-function bash -c 'signoff run signoff/mud.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci'
}

flow_lane() {
    # FLOW THROUGH GLOBAL PLACEMENT WITH THE FLOORPLAN AND SCAN CHECK
    step place make ci-place
    step signoff-early bash -c 'signoff run signoff/mud.toml --early build/flow/results/asap7/mud/ci/3_3_place_gp.odb'

    # OWN CHECKS ON THE PLACED DATABASE, AND THEIR BAD CASES
    step own-checks bash scripts/own_checks.sh build/flow/results/asap7/mud/ci/3_3_place_gp.odb &
    step own-checks-bad bash scripts/own_checks.sh --bad build/flow/results/asap7/mud/ci/3_3_place_gp.odb &
    wait
}

sources_lane &
flow_lane &
wait

# SUMMARY
passed=0
failed=0
for name in vectors unit-arith unit-io unit-engine signoff-function place signoff-early own-checks own-checks-bad; do
    verdict=build/ci/$name.verdict
    if [ ! -f "$verdict" ]; then
        echo "FAIL $name: no verdict"
        failed=$((failed + 1))
        continue
    fi
    cat "$verdict"
    if grep -q "^PASS" "$verdict"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 15 "build/ci/$name.log" | sed 's/^/   | /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
