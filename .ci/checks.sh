#!/usr/bin/env bash
# PSEQ CI checks
set -uo pipefail
mkdir -p build
passed=0
failed=0

# Record one step
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

# Start the RTL checks beside the flow
signoff run signoff/pseq.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_function \
    > build/ci_function.log 2>&1 &
function_pid=$!

# Start the ECO's RTL checks on its patched copy
step "ECO patched sources" make eco1_src
signoff run signoff/pseq-eco1.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_eco1_function \
    > build/ci_eco1_function.log 2>&1 &
eco_function_pid=$!

# Take the design through placement
# The flow runs on to legal placement, so that the keep-outs and the fence
# are judged on legal sites.
step "synthesis to placement" make place NUM_CORES=8
step "floorplan and scan targets" make check
step "signoff early" make early
step "reset four-state simulation" make reset_x
step "head place proof" make formal

# Collect the RTL checks
wait_function() {
    wait "$function_pid"
    local status=$?
    cat build/ci_function.log
    return $status
}
step "signoff lock, design, bench, mutants, coverage" wait_function
wait_eco_function() {
    wait "$eco_function_pid"
    local status=$?
    cat build/ci_eco1_function.log
    return $status
}
step "ECO signoff lock, design, bench, mutants" wait_eco_function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
