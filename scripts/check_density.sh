#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
folder=${1:-build/signoff/loches}
out=${DENSITY_OUT:-build/em-report}
mkdir -p "$out"
rm -f "$out/check_density.log" "$out/em_report.txt"

: "${FLOW_HOME:?FLOW_HOME is not set}"
if [[ ! -d $folder ]]; then
    echo "check_density: $folder does not exist"
    exit 1
fi

read -r peak workload scale run < <(scripts/peak_power.sh "$folder") || exit 1

DENSITY_FOLDER=$folder DENSITY_SCALE=$scale openroad -no_init -no_splash -exit scripts/check_density.tcl \
    > "$out/check_density.log" 2>&1 || true
{
    echo "Supply current density of $folder/layout/final.odb at 1.25 times the peak power"
    echo "Peak: ${peak} mW, signoff's power check on the run ${run//,/, }"
    echo "Currents: signoff's files in $folder/ir at the instance table's ${workload} mW, times ${scale}"
    echo "Bar: 70% of 60% of the technology LEF's DCCURRENTDENSITY AVERAGE, in mA per um or per cut"
    echo
    grep -v "^\[INFO" "$out/check_density.log"
} > "$out/em_report.txt"
cat "$out/em_report.txt"
[[ $(tail -n 1 "$out/check_density.log") == "check_density: passed" ]]
