#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
folder=${1:-build/signoff/loches}
out=${DENSITY_OUT:-build/density}
mkdir -p "$out"

: "${FLOW_HOME:?FLOW_HOME is not set}"
if [[ ! -d $folder ]]; then
    echo "check_density: $folder does not exist"
    exit 1
fi

DENSITY_FOLDER=$folder openroad -no_init -no_splash -exit scripts/check_density.tcl \
    > "$out/check_density.log" 2>&1 || true
grep -v "^\[INFO" "$out/check_density.log"
[[ $(tail -n 1 "$out/check_density.log") == "check_density: passed" ]]
