#!/usr/bin/env bash
# CI sequence: source checks of both steppings beside the flow through global placement
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

# Sources of the hit-under-fill stepping, patched from eco/
make --no-print-directory huf-src > $log/huf_src.log 2>&1
huf_src_status=$?

# The base synthesis, which the flow and the stepping's incremental synthesis both start from
make --no-print-directory synth-once > $log/synth.log 2>&1
synth_status=$?

# The views' clock-to-output check on its bad input
make --no-print-directory check-views-case > $log/views_case.log 2>&1
views_case_status=$?

# Source-only checks and the stepping's early sign-off run beside the flow
declare -A pids
make --no-print-directory unit > $log/unit.log 2>&1 &
pids[unit]=$!
make --no-print-directory ci-function > $log/function.log 2>&1 &
pids[function]=$!
make --no-print-directory ci-huf-function > $log/huf_function.log 2>&1 &
pids[huf_function]=$!
make --no-print-directory ci-huf-early > $log/huf_early.log 2>&1 &
pids[huf_early]=$!
make --no-print-directory ci-flow > $log/flow.log 2>&1
flow_status=$?

declare -A statuses=([huf_src]=$huf_src_status [synth]=$synth_status [views_case]=$views_case_status [flow]=$flow_status)
for name in "${!pids[@]}"; do
    wait "${pids[$name]}"
    statuses[$name]=$?
done

# Results
passed=0
failed=0
for name in huf_src synth views_case unit function huf_function flow huf_early; do
    status=${statuses[$name]}
    echo "--- $name (exit $status): last lines of $log/$name.log"
    tail -15 $log/$name.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
