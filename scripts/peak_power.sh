#!/usr/bin/env bash
set -euo pipefail

folder=$1
for input in "$folder/report.json" "$folder/power/instances.tsv"; do
    if [[ ! -f $input ]]; then
        echo "peak_power: $input does not exist" >&2
        exit 1
    fi
done

python3 - "$folder" <<'EOF'
import json
import re
import sys

folder = sys.argv[1]
report = json.load(open(f"{folder}/report.json"))
power = report["checks"].get("power")
if power is None or power["status"] != "pass" or "power_mw" not in power["figures"]:
    sys.exit(f"peak_power: {folder}/report.json has no passed power check with power_mw")
peak = power["figures"]["power_mw"]["value"]

run = None
for item in power["items"]:
    if item["name"] == "total":
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item["text"])
        if match:
            run = match.groups()
if run is None:
    sys.exit(f"peak_power: the power check of {folder}/report.json names no run")
if "workload" not in run[0]:
    sys.exit(f"peak_power: the power check ran {run[0]}, not the sustained workload")

workload = 0.0
with open(f"{folder}/power/instances.tsv") as table:
    header = table.readline().rstrip("\n").split("\t")
    column = header.index("total_w")
    for line in table:
        workload += float(line.rstrip("\n").split("\t")[column]) * 1e3
if workload <= 0:
    sys.exit(f"peak_power: {folder}/power/instances.tsv holds no power")

# The power check's run is the sustained workload, so its figure is the peak. The scale takes the
# instance table, and the grid currents made from it, to 1.25 times that peak.
print(f"{peak:.4f} {workload:.4f} {1.25 * peak / workload:.6f} {run[0]},{run[1]},{run[2]}")
EOF
