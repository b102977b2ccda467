#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the passed and failed counts.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

# MODEL AND VECTORS
step vectors bash -c 'python3 model/gen_vectors.py && git diff --exit-code --stat -- tests/cases'

# UNIT BENCHES
step unit-arith bash tests/unit/run_arith.sh
step unit-io bash tb/unit/run.sh
step unit-engine bash tb/unit/engine_run.sh

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
step signoff-function bash -c 'signoff run signoff/mud.toml --only lock,design,bench,mutants --out build/signoff/ci'

# FLOW THROUGH GLOBAL PLACEMENT, FLOORPLAN AND SCAN CHECK
step place make ci-place
step check-floorplan-bad make check-floorplan-bad VARIANT=ci
step signoff-early bash -c 'signoff run signoff/mud.toml --early build/flow/results/asap7/mud/ci/3_3_place_gp.odb'

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
