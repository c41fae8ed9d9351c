#!/usr/bin/env bash
set -uo pipefail

logs=build/release
rm -rf "$logs"
mkdir -p "$logs"
start=$(date +%s)

if [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
    echo "release: the checkout has changes to tracked files" >&2
    exit 1
fi
git rev-parse HEAD > "$logs/commit.txt"

step() {
    local name=$1
    shift
    local begin status
    begin=$(date +%s)
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - begin ))" > "$logs/$name.result"
    return "$status"
}

# a lane waits for a step of another lane by its result file
await() {
    while [ ! -f "$logs/$1.result" ]; do sleep 10; done
}

# The lanes share the synthesized netlist and the testbench binaries, so each
# of those is built once in its lane before any other lane reads it.
step synth make --no-print-directory synth &
first=$!
step tb-build make --no-print-directory tb-build &
second=$!

# place and route, then the bitstream of the committed seed
(
    await synth
    step pnr-seeds make --no-print-directory pnr-seeds
    step pack make --no-print-directory pack
    step picture make --no-print-directory picture
) &
lane_route=$!

# full-size cases and the trigger runs
(
    await tb-build
    step tb-full make --no-print-directory tb-full
    step tb-trigger make --no-print-directory tb-trigger
    step tb-trigger-phases make --no-print-directory tb-trigger-phases
) &
lane_full=$!

# models and proofs, then CI once the synthesis and testbench builds exist
(
    step model make --no-print-directory model
    step formal make --no-print-directory formal
    await synth
    await tb-build
    step ci make --no-print-directory ci
) &
lane_ci=$!

# smoke test on the synthesized netlist, then the budget of the region engines and the
# framer against the baseline, and the budget check's own self-test
(
    step netlist make --no-print-directory netlist
    step tb-netlist-smoke make --no-print-directory tb-netlist-smoke
    step tb-netlist-selftest make --no-print-directory tb-netlist-selftest
    step unit-count make --no-print-directory unit-count
    step unit-count-selftest make --no-print-directory unit-count-selftest
    step unit-count-previous make --no-print-directory unit-count-previous
) &
lane_netlist=$!

# production flash image and the whole-image field update on the packed bitstream
(
    await pack
    step flash-image make --no-print-directory flash-image
    step update-time make --no-print-directory update-time
) &
lane_update=$!

wait "$first" "$second" "$lane_route" "$lane_full" "$lane_ci" "$lane_netlist" "$lane_update"

# results in a fixed order, each from its own result file
passed=0
failed=0
printf '%-20s %-8s %8s\n' step result seconds
for name in synth tb-build model netlist pnr-seeds pack picture flash-image tb-full tb-trigger tb-trigger-phases \
        update-time formal ci tb-netlist-smoke tb-netlist-selftest unit-count unit-count-selftest unit-count-previous; do
    if [ -f "$logs/$name.result" ]; then
        read -r status seconds < "$logs/$name.result"
    else
        status=missing
        seconds=-
    fi
    if [ "$status" = 0 ]; then
        verdict=passed
        passed=$((passed + 1))
    else
        verdict=FAILED
        failed=$((failed + 1))
    fi
    printf '%-20s %-8s %8s\n' "$name" "$verdict" "$seconds"
done
echo "release: commit $(cat "$logs/commit.txt"), $(( $(date +%s) - start )) s, logs in $logs"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
