#!/usr/bin/env bash
# usage: model/check.sh BUILD_DIR MODEL RUN LIMIT_SECONDS [CONSTANT=VALUE ...]
set -euo pipefail

build=$1
name=$2
run=$3
limit=$4
shift 4
mkdir -p "$build"

# set each constant by name, and fail on a name that the model does not have
cp "model/$name.m" "$build/$run.m"
broken=0
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: [a-z0-9]*;" "$build/$run.m"; then
        echo "model: $name has no constant $constant to set" >&2
        exit 1
    fi
    sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$build/$run.m"
    [ "$constant" = BROKEN ] && broken=$value
    # the holdoff armed on a take-down only is the distributor before its fix, kept as a planted fault
    [ "$constant" = ARM_ON_CAUSE ] && [ "$value" = false ] && broken=unarmed
done

# a model under five minutes fits comfortably in memory, so the state is not packed
if ! rumur --quiet --threads 4 --pack-state off --set-capacity 2000000000 \
        --deadlock-detection stuttering --output "$build/$run.c" "$build/$run.m" \
    || ! cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread; then
    printf '%-34s %10s states  %4s s  %s\n' "$run" "?" "0" "FAIL: does not build" | tee "$build/$run.result"
    exit 1
fi

start=$(date +%s)
status=0
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# cover points that the constants of this run leave out, with underscores for spaces
unreachable=$(tr '+' '\n' <<< "${MODEL_UNREACHABLE:-}" | tr _ ' ' | grep -v '^$' | sort || true)
unhit=$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$/\1/p' "$build/$run.log" | sort || true)
errors=$(grep -Eo '[0-9]+ error\(s\) found' "$build/$run.log" | grep -Eo '^[0-9]+' || true)
traced=$(grep -c 'error trace for' "$build/$run.log" || true)

states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$run.log" | tail -1 | tr -dc 0-9 || true)
error=$(grep -A2 'error trace for' "$build/$run.log" | sed -n '2p;3p' | grep -v '^\s*$' | head -1 | sed 's/^\s*//' || true)

# a time-out, a crash or a missing summary is never a pass
if [ "$status" -eq 124 ]; then
    result="FAIL: time-out after $limit s"
elif ! grep -q '^State Space Explored' "$build/$run.log"; then
    result="FAIL: no summary, exit status $status"
elif [ "${states:-0}" -eq 0 ]; then
    result="FAIL: no state explored"
elif [ "$broken" = 0 ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$run.log" && [ -z "$unreachable" ]; then
        result="pass"
    elif [ -n "$unreachable" ] && [ "$unhit" = "$unreachable" ] && [ "$traced" = 0 ] \
         && [ "$errors" = "$(wc -l <<< "$unreachable")" ]; then
        result="pass, $(wc -l <<< "$unreachable") cover points left out by this run"
    elif [ "$traced" = 0 ] && [ "$unhit" != "$unreachable" ]; then
        result="FAIL: cover points not hit: $(paste -sd, <<< "$unhit")"
    else
        result="FAIL: ${error:-exit status $status}"
    fi
elif [ "${MODEL_EXPECT:-caught}" = equivalent ]; then
    # a planted fault that this size of model cannot tell from the design
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$run.log"; then
        result="pass, equivalent at this size"
    else
        result="FAIL: fault listed as equivalent was caught: ${error:-exit status $status}"
    fi
else
    if [ "$status" -ne 0 ] && [ -n "$error" ]; then
        result="pass, fault caught: $error"
    else
        result="FAIL: planted fault not caught"
    fi
fi

printf '%-34s %10s states  %4s s  %s\n' "$run" "${states:-?}" "$seconds" "$result" | tee "$build/$run.result"
case $result in pass*) exit 0 ;; *) exit 1 ;; esac
