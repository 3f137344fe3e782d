#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/flow/results/5_place.odb}
out=${TARGETS_OUT:-build/targets}
mkdir -p "$out"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
for input in "$database" ${TARGETS_SPEF:+"$TARGETS_SPEF"}; do
    if [[ ! -f $input ]]; then
        echo "check_targets: $input does not exist"
        exit 1
    fi
done

TARGETS_ODB=$database TARGETS_OUT=$out openroad -no_init -no_splash -threads "${JOBS:-4}" -exit scripts/check_targets.tcl \
    > "$out/check_targets.log" 2>&1 || true
grep -v "^\[INFO" "$out/check_targets.log"
[[ $(tail -n 1 "$out/check_targets.log") == "check_targets: passed" ]]
