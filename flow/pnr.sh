#!/usr/bin/env bash
set -euo pipefail

netlist=$1
seed=$2
output=$3
shift 3

mkdir -p "$output"
rm -f "$output"/report.json "$output"/camera_top.* "$output"/camera_top_routed.json "$output"/pnr.log
start=$(date +%s)
load=$(cut -d' ' -f1 /proc/loadavg)

# flow/place_io.py locks the sampling and tracking flip-flops beside the uplink pad before placement and
# their routes from the pad before routing, the regions of flow/floorplan.tsv are set by flow/floorplan.py,
# and any further arguments go to nextpnr unchanged
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf constraints/camera.lpf \
    --pre-place flow/place_io.py \
    --pre-place flow/floorplan.py \
    --pre-route flow/place_io.py \
    --placer heap \
    --seed "$seed" \
    --report "$output/report.json" \
    --detailed-timing-report \
    --sdf "$output/camera_top.sdf" \
    --textcfg "$output/camera_top.config" \
    --write "$output/camera_top_routed.json" \
    --log "$output/pnr.log" \
    --quiet \
    "$@" > "$output/place_io.log" || status=$?
cat "$output/place_io.log"

# wall time with the load of the machine, because other runs share it
placer=$(grep -oP '^Info: HeAP Placer Time: \K[0-9.]+' "$output/pnr.log" || echo '?')
refine=$(grep -oP '^Info: SA placement time \K[0-9.]+' "$output/pnr.log" || echo '?')
router=$(grep -oP '^Info: Router1 time \K[0-9.]+' "$output/pnr.log" || echo '?')
echo "pnr: seed $seed took $(( $(date +%s) - start )) s (analytic placer $placer s, refinement $refine s," \
     "router $router s), load average $load at the start and $(cut -d' ' -f1 /proc/loadavg) at the end" |
    tee "$output/time.txt"

# A timing miss ends nextpnr with an error after every output is written. The route is kept,
# because scripts/timing_report.py reads it and fails the check, and any other error stops here.
if [ "$status" -ne 0 ]; then
    if grep -q '^Info: Program finished normally' "$output/pnr.log" && [ -s "$output/report.json" ] &&
            ! grep '^ERROR:' "$output/pnr.log" | grep -qv -e 'Max frequency for clock' -e 'Hold/min time violation'; then
        echo "pnr: seed $seed misses timing, see the timing report"
    else
        exit "$status"
    fi
fi
