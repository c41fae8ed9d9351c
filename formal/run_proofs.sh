#!/usr/bin/env bash
# usage: run_proofs.sh PROOFS MUTANTS BUILD TIMEOUT_SECONDS
set -u -o pipefail

proofs=$1
mutants=$2
build=$3
limit=$4
mkdir -p "$build/mutants"

# broken copies of the cells for the mutant tasks, a cell named with its
# folder under rtl/ or else one of rtl/common
while read -r name cell edit; do
    case $name in ''|'#'*) continue ;; esac
    case $cell in */*) source=rtl/$cell.v ;; *) source=rtl/common/$cell.v ;; esac
    perl -0pe "$edit" "$source" > "$build/mutants/$name.v"
    if cmp -s "$source" "$build/mutants/$name.v"; then
        echo "mutant $name did not change $source" >&2
        rm -f "$build/mutants/$name.v"
    fi
done < "$mutants"

run_proof() {
    local file=$1 task=$2 directory
    directory=$build/$(basename "$file" .sby)_$task
    local start=$SECONDS
    # sby takes the paths in a proof file from the directory it runs in
    (cd "$(dirname "$file")" && timeout "$limit" sby -f -d "$PWD/../$directory" "$(basename "$file")" "$task") \
        > "$directory.log" 2>&1
    echo $((SECONDS - start)) > "$directory.seconds"
}

entries=()
while read -r file task expect; do
    case $file in ''|'#'*) continue ;; esac
    entries+=("$file $task $expect")
    run_proof "$file" "$task" &
done < "$proofs"
wait

passed=0
failed=0
for entry in "${entries[@]}"; do
    read -r file task expect <<< "$entry"
    directory=$build/$(basename "$file" .sby)_$task
    status=$(cat "$directory/status" 2>/dev/null | awk '{print $1}')
    status=${status:-UNDECIDED}
    seconds=$(cat "$directory.seconds")
    detail=$(grep -m1 -o 'failed assertion .* at [^ ]*' "$directory.log" | sed 's/failed assertion [^ ]* at /assertion at /')
    if [ "$expect" = pass ] && [ "$status" = PASS ]; then
        result=passed
    elif [ "$expect" = fail ] && [ "$status" = FAIL ]; then
        result="passed (failure expected and seen)"
    elif [ "$expect" = fail ]; then
        result="FAILED (expected a failure, got $status)"
    else
        result="FAILED ($status${detail:+, $detail})"
    fi
    case $result in passed*) passed=$((passed + 1)) ;; *) failed=$((failed + 1)) ;; esac
    printf '%-20s %-20s %5s s  %s\n' "$(basename "$file" .sby)" "$task" "$seconds" "$result"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
