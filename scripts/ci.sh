#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/g1_status
passed=0
failed=0

# Count one finished step
count() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed at $(date +%T)"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED (exit $status) at $(date +%T); last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    echo "ci: $name started at $(date +%T)"
    "$@" >"build/ci/$name.log" 2>&1
    count "$name" $?
}

# Write the macro views that sign-off reads
step macro_views make macro-views

# Start the function checks beside the flow
function_checks=lock,design,bench,coverage,mutants
echo "ci: function ($function_checks) started at $(date +%T)"
signoff run signoff/rwf.toml --only "$function_checks" -j 6 --out build/signoff/ci-function >build/ci/function.log 2>&1 &
function_job=$!

# Start B0's function checks on the patched copy of the sources
step b0_sources make b0-sources
# The goals wait for the layout's figures, so the full sign-off judges them
echo "ci: B0 function ($function_checks) started at $(date +%T)"
signoff run signoff/rwf_b0.toml --only "$function_checks" -j 4 --out build/signoff/ci-function-b0 \
    >build/ci/function_b0.log 2>&1 &
function_b0_job=$!

# Start the 1 GHz grade's lock, design and bench checks on its patched sources
step g1_sources make g1-sources
echo "ci: grade function (lock,design,bench) started at $(date +%T)"
signoff run signoff/rwf_1ghz.toml --only lock,design,bench -j 2 --out build/signoff/ci-function-g1 \
    >build/ci/function_g1.log 2>&1 &
function_g1_job=$!

# Run the flow through global placement and hold it to the floorplan
step flow make ci-flow

# Run the grade's flow beside the rest, since it needs only A0's global placement
# Each of its steps writes its status, which is counted at the end.
echo "ci: grade flow (g1_flow, g1_early, g1_floorplan) started at $(date +%T)"
(
    for pair in g1_flow:g1-ci-flow g1_early:g1-early g1_floorplan:g1-check-floorplan; do
        name=${pair%%:*}
        make "${pair#*:}" >"build/ci/$name.log" 2>&1
        status=$?
        echo "$name $status" >>build/ci/g1_status
        [ "$status" -eq 0 ] || break
    done
) &
g1_job=$!
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad
step views_bad_input make views-check-bad
step b0_patch_bad_input make b0-sources-bad
step b0_ready_test make b0-ready-test
step mutant_22 make mutant-22-bench
step release_layouts_bad_input make release-layouts-bad
step g1_proof_bad_input make g1-proof-bad
step idle_power_unread_bad_input make idle-power-unread-bad

# Collect the grade's flow steps
wait "$g1_job"
for name in g1_flow g1_early g1_floorplan; do
    status=$(grep "^$name " build/ci/g1_status 2>/dev/null | cut -d' ' -f2)
    count "$name" "${status:-1}"
done

# Collect the function checks
wait "$function_job"
count function $?
tail -n 5 build/ci/function.log
wait "$function_b0_job"
count function_b0 $?
tail -n 5 build/ci/function_b0.log
wait "$function_g1_job"
count function_g1 $?
tail -n 5 build/ci/function_g1.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
