#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
results=${1:-build/flow/results}
out=${PPS_OUT:-build/pps-corners}
mkdir -p "$out"
rm -f "$out"/*.log "$out/pps_corners.txt"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
for input in "$results/final.odb" "$results"/final_{slow,typ,fast}.spef; do
    if [[ ! -f $input ]]; then
        echo "pps_corners: $input does not exist"
        exit 1
    fi
done

for corner in slow typ fast; do
    PPS_CORNER=$corner PPS_ODB=$results/final.odb PPS_SPEF=$results/final_$corner.spef \
        openroad -no_init -no_splash -threads "${JOBS:-4}" -exit scripts/pps_corners.tcl > "$out/$corner.log" 2>&1 || true
done

# REPORT
# Only the slow corner has a limit (12 ns). The board calibrates the delay, so every corner is given.
failed=0
{
    echo "1PPS pad to pad, core_clk pad to pps_out pad, on $results/final.odb with each corner's SPEF"
    printf "%-6s %10s %10s  %s\n" corner late early "launching register"
} > "$out/pps_corners.txt"
for corner in slow typ fast; do
    result=$(grep "^RESULT $corner " "$out/$corner.log" || true)
    if [[ -z $result ]]; then
        grep -v "^\[INFO" "$out/$corner.log" | tail -10
        echo "pps_corners: no result at the $corner corner" >> "$out/pps_corners.txt"
        failed=1
        continue
    fi
    read -r _ _ late early register <<< "$result"
    printf "%-6s %7.2f ns %7.2f ns  %s\n" "$corner" "$late" "$early" "$register" >> "$out/pps_corners.txt"
    if [[ $corner == slow ]] && ! awk -v value="$late" 'BEGIN {exit !(value < 12.0)}'; then
        echo "FAIL 1PPS pad to pad ${late} ns at the slow corner, limit 12 ns" >> "$out/pps_corners.txt"
        failed=1
    fi
done
if [[ $failed -eq 0 ]]; then
    echo "pps_corners: passed" >> "$out/pps_corners.txt"
else
    echo "pps_corners: failed" >> "$out/pps_corners.txt"
fi
cat "$out/pps_corners.txt"
[[ $failed -eq 0 ]]
