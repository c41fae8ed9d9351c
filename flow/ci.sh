#!/usr/bin/env bash
set -uo pipefail

jobs=${CI_JOBS:-3}
logs=build/ci/logs
misses=tests/known_misses.txt

rm -rf build/ci
mkdir -p "$logs"
start=$(date +%s)

# known misses
declare -A reason
if [ ! -f "$misses" ]; then
    echo "ci: $misses is missing" >&2
    exit 1
fi
while read -r name text; do
    case $name in ''|'#'*) continue ;; esac
    if [ -z "$text" ]; then
        echo "ci: $misses gives no reason for $name" >&2
        exit 1
    fi
    reason[$name]=$text
done < "$misses"

# steps from the makefile fragments
eval "$(make --no-print-directory ci-steps)"
steps="lint check-pins check-pins-selftest check-clocks check-clocks-selftest flow-selftest ref-test $unit_tests $top_selftest faults"

declare -A result
order=()

record() {
    local name=$1 status=$2 detail=$3
    order+=("$name")
    if [ "$status" = 0 ]; then
        result[$name]=passed
    else
        result[$name]=failed
    fi
    printf '%-28s %-8s %s\n' "$name" "${result[$name]}" "$detail"
}

run_step() {
    local step=$1
    local begin
    begin=$(date +%s)
    make --no-print-directory "$step" > "$logs/$step.log" 2>&1
    echo $? > "$logs/$step.status"
    echo $(( $(date +%s) - begin )) > "$logs/$step.seconds"
}

finish_step() {
    local step=$1
    local status
    status=$(cat "$logs/$step.status" 2> /dev/null || echo missing)
    echo "=== $step"
    if [ "$status" != 0 ]; then
        tail -n 15 "$logs/$step.log"
    fi
    record "$step" "$status" "($(cat "$logs/$step.seconds" 2> /dev/null || echo ?) s, $logs/$step.log)"
}

# synthesis, route and pack of the whole design, beside the tests
echo "ci: WAIVER: the CI placement is not timing-driven and proves placement, routing and packing only;" \
     "make pnr-seeds checks timing"
( run_step synth && [ "$(cat "$logs/synth.status")" = 0 ] && run_step ci-pack ) &
design=$!

# tests, a few at a time
declare -A running
for step in $top_test $steps; do
    run_step "$step" &
    running[$!]=$step
    while [ "${#running[@]}" -ge "$jobs" ]; do
        wait -n -p done_pid "${!running[@]}"
        unset "running[$done_pid]"
    done
done
wait "${!running[@]}" "$design"

echo "=== results"
for step in $steps; do
    finish_step "$step"
done

# every top-level case from its own log, because a case that fails leaves no status file behind
if [ -n "$top_test" ]; then
    echo "=== $top_test"
    tail -n 15 "$logs/$top_test.log"
    for case_name in $top_cases; do
        log=$top_runs/$case_name.log
        status=$(cat "$top_runs/$case_name.status" 2> /dev/null || echo "non-zero")
        line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2> /dev/null | tail -n 1)
        if [ "$status" = 0 ] && grep -qE ' 0 failed$' <<< " $line"; then
            record "tb_$case_name" 0 "($line)"
        else
            record "tb_$case_name" 1 "(exit $status, ${line:-no closing line}, $log)"
        fi
    done
    run_step tb-coverage
    finish_step tb-coverage
else
    record top-level-testbench 1 "(no makefile fragment names TOP_TEST)"
fi

finish_step synth
if [ "$(cat "$logs/synth.status")" = 0 ]; then
    finish_step ci-pack
else
    record ci-pack 1 "(not run, synthesis failed)"
fi

# verdict against the known misses
passed=0
failed=0
known=0
echo "=== ci summary"
for name in "${order[@]}"; do
    listed=${reason[$name]:-}
    if [ "${result[$name]}" = passed ] && [ -z "$listed" ]; then
        passed=$((passed + 1))
    elif [ "${result[$name]}" = passed ]; then
        passed=$((passed + 1))
        echo "  NOTE: $name passes but is listed in $misses; the list must be brought up to date"
    elif [ -n "$listed" ]; then
        known=$((known + 1))
        echo "  known miss: $name ($listed)"
    else
        failed=$((failed + 1))
        echo "  FAILED: $name"
    fi
done
for name in "${!reason[@]}"; do
    if [ -z "${result[$name]:-}" ]; then
        failed=$((failed + 1))
        echo "  FAILED: $misses lists $name, which CI does not run"
    fi
done
echo "  WAIVER: ci-pack places without timing-driven placement, and its clock figures are not checked;" \
     "make pnr-seeds checks timing"
echo "ci: $known known misses, not counted as passed; $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
