#!/usr/bin/env bash
# Clock insertion delay and skew on the final database at the slow, typical and fast corners, each in
# a session of its own with that corner's Liberty and SPEF (scripts/clock_report.tcl). A report: it
# has no limit of its own (sign-off's clocks check judges skew at the port registers and clock pin
# slew), and it fails only where it cannot measure: a missing input, a corner without a result, or a
# sink pin that timing does not know.
set -euo pipefail

cd "$(dirname "$0")/.."
results=${1:-build/flow/results}
out=${CLOCK_OUT:-build/clock-report}
mkdir -p "$out"
rm -f "$out"/*.log "$out/clock_report.txt"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
for input in "$results/final.odb" "$results"/final_{slow,typ,fast}.spef; do
    if [[ ! -f $input ]]; then
        echo "clock_report: $input does not exist"
        exit 1
    fi
done

for corner in slow typ fast; do
    CLOCK_CORNER=$corner CLOCK_ODB=$results/final.odb CLOCK_SPEF=$results/final_$corner.spef \
        openroad -no_init -no_splash -threads "${JOBS:-4}" -exit scripts/clock_report.tcl > "$out/$corner.log" 2>&1 || true
done

# REPORT
failed=0
{
    echo "Clock insertion delay (rising edge, latest path, from the clock's pad pin) and skew, ns,"
    echo "on $results/final.odb with each corner's SPEF, mode func"
    printf "%-6s %-9s %-23s %5s %7s %7s %7s %7s\n" corner clock sinks count first last mean skew
} > "$out/clock_report.txt"
for corner in slow typ fast; do
    if ! grep -q "^RESULT $corner missing 0$" "$out/$corner.log"; then
        grep -v "^\[INFO" "$out/$corner.log" | tail -10
        echo "clock_report: no complete result at the $corner corner" >> "$out/clock_report.txt"
        failed=1
        continue
    fi
    grep "^GROUP $corner " "$out/$corner.log" | while read -r _ c clock group count first last mean skew _; do
        printf "%-6s %-9s %-23s %5d %7.3f %7.3f %7.3f %7.3f\n" "$c" "$clock" "$group" "$count" "$first" "$last" \
            "$mean" "$skew"
    done >> "$out/clock_report.txt"
done
{
    echo
    echo "Memory clock pins: insertion, lead over the register that launches the worst hold path into"
    echo "the pins that the clock pin captures, and that hold slack, ns"
    printf "%-6s %-48s %7s %7s %7s\n" corner pin insertion lead hold
} >> "$out/clock_report.txt"
for corner in slow typ fast; do
    grep "^MEMORY $corner " "$out/$corner.log" | while read -r _ c _ pin insertion lead hold _; do
        printf "%-6s %-48s %7s %7s %7s\n" "$c" "${pin#u_core/}" "$insertion" "$lead" "$hold"
    done >> "$out/clock_report.txt"
done
if [[ $failed -eq 0 ]]; then
    echo "clock_report: written" >> "$out/clock_report.txt"
else
    echo "clock_report: failed" >> "$out/clock_report.txt"
fi
cat "$out/clock_report.txt"
[[ $failed -eq 0 ]]
