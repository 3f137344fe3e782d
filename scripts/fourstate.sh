#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
design=${1:-design.json}
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL files, include folders and defines from the design description
mapfile -t options < <(python3 - "$design" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print("-I" + folder)
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = ["%s=%s" % (name, value) for name, value in defines.items()]
for define in defines:
    print("-D" + define)
for name in design["files"]:
    print(name)
PYTHON
)

# A case from tests/cases runs as a second top beside the testbench.
case_options=()
if [[ -n ${FOURSTATE_CASE:-} ]]; then
  case_options=(-s "$(basename "$FOURSTATE_CASE" .sv)" "$FOURSTATE_CASE")
fi

iverilog -g2012 -DFUNCTIONAL -s fourstate_tb "${case_options[@]}" -o "$out/fourstate.vvp" \
  "${options[@]}" tb/fourstate_tb.sv \
  -l "$platform/sg13g2_stdcell.v" \
  -l "$platform/sg13g2_io.v" \
  -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -y "$sram" -Y .v \
  2> "$out/compile.log" && compiled=yes || compiled=no

# The kit's cell models draw one "sorry" line for each conditional edge path, which Icarus does not
# time, and the register file one for each constant bit select in a combinational process, which
# only widens the process's sensitivity.
grep -v -e "sg13g2_stdcell.v:[0-9]*: sorry: ifnone" -e "sorry: constant selects in always_\* processes" \
  "$out/compile.log" || true
[[ $compiled == yes ]]

vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"

grep -qx "FOURSTATE PASS" "$out/fourstate.log"
