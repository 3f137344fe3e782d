#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/flow/results/final.odb}
folder=${2:-build/signoff/loches}
out=${IR_OUT:-build/ir-report}
limit=2.0
mkdir -p "$out"
rm -f "$out"/*.log "$out/ir_report.txt"

: "${FLOW_HOME:?FLOW_HOME is not set}"
if [[ ! -f $database ]]; then
    echo "ir_report: $database does not exist"
    exit 1
fi

read -r peak workload scale run < <(scripts/peak_power.sh "$folder") || exit 1

# Both rails at once, one thread each
for net in VDD VSS; do
    IR_NET=$net IR_SCALE=$scale IR_OUT=$out IR_ODB=$database IR_INSTANCES=$folder/power/instances.tsv \
        openroad -no_init -no_splash -threads 1 -exit scripts/ir_report.tcl > "$out/$net.log" 2>&1 &
done
wait

# REPORT
{
    echo "Static IR drop of $database at 1.25 times the peak power"
    echo "Peak: ${peak} mW, signoff's power check on the run ${run//,/, } ($folder)"
    echo "Instance powers: the power check's table (${workload} mW) times ${scale}, pads left out"
    echo
    printf "%-4s %10s %8s %7s  %-40s %-20s %-28s %s\n" rail drop mV limit "worst instance" "at (um)" \
        "nearest feed (pad)" "signoff at the workload's power"
} > "$out/ir_report.txt"

failed=0
for net in VDD VSS; do
    result=$(grep "^RESULT $net " "$out/$net.log" || true)
    if [[ -z $result ]]; then
        grep -v "^\[INFO" "$out/$net.log" | tail -20
        echo "ir_report: no result for $net" | tee -a "$out/ir_report.txt"
        failed=1
        continue
    fi
    read -r _ _ percent millivolts inst inst_millivolts x y pad pad_x pad_y distance milliwatts pins <<< "$result"
    own=$(python3 -c "
import json, re
items = json.load(open('$folder/report.json'))['checks']['ir']['items']
texts = [item['text'] for item in items if item['name'] == 'drop/$net']
match = re.match(r'([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)', texts[0]) if texts else None
print(f'{float(match[1]):.3f}% {match[3]} mV at {match[4]}, limit {match[2]}%' if match else 'none')
")
    printf "%-4s %9.3f%% %8.2f %6.1f%%  %-40s %-20s %-28s %s\n" "$net" "$percent" "$millivolts" "$limit" \
        "$inst ($inst_millivolts mV)" "($x, $y)" "$pad ($pad_x, $pad_y)" "$own" >> "$out/ir_report.txt"
    if [[ $own == none ]]; then
        echo "ir_report: $folder/report.json has no drop/$net item" >> "$out/ir_report.txt"
        failed=1
    fi
    if ! awk -v value="$percent" -v limit="$limit" 'BEGIN {exit !(value <= limit)}'; then
        echo "FAIL $net drops ${percent}% at 1.25 times the peak power, over ${limit}%" >> "$out/ir_report.txt"
        failed=1
    fi
done

# Supply pad currents
{
    echo
    echo "Current into the grid at each supply pad, at 1.25 times the peak power"
    for net in VDD VSS; do
        awk -v net="$net" '$1 == "PAD" && $2 == net {printf "%-4s %-18s %8.3f mA\n", $2, $3, $4; total += $4}
            END {printf "%-4s %-18s %8.3f mA\n", net, "all pads", total}' "$out/$net.log"
    done
    echo
} >> "$out/ir_report.txt"

if [[ $failed -eq 0 ]]; then
    echo "ir_report: passed" >> "$out/ir_report.txt"
else
    echo "ir_report: failed" >> "$out/ir_report.txt"
fi
cat "$out/ir_report.txt"
[[ $failed -eq 0 ]]
