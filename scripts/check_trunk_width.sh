#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/flow/results/8_route.odb}
out=${TRUNK_OUT:-build/trunk_width}
mkdir -p "$out"

if [[ ! -f $database ]]; then
    echo "check_trunk_width: $database does not exist"
    exit 1
fi

# The signal layers come from the flow's settings.
for name in MIN_ROUTING_LAYER MAX_ROUTING_LAYER; do
    export "$name=$(awk -v name="$name" '$1 == "export" && $2 == name {print $4}' flow/config.mk)"
done

TRUNK_ODB=$database openroad -no_init -no_splash -exit scripts/check_trunk_width.tcl \
    > "$out/check_trunk_width.log" 2>&1 || true
grep -v "^\[INFO" "$out/check_trunk_width.log"
[[ $(tail -n 1 "$out/check_trunk_width.log") == "check_trunk_width: passed" ]]
