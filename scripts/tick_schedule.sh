#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
schedule=${1:-rtl/tick_schedule.sv}
out=build/tick-sim
mkdir -p "$out"

# The bench sets the receiver time of the schedule by hierarchical reference, so Verilator is told
# that the time registers have a second driver.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --Mdir "$out/obj" \
  --top-module tick_schedule_tb -o tick_schedule_tb \
  rtl/clock_gate.sv tb/sg13g2_slgcp_1.sv "$schedule" tb/tick_schedule_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

timeout 300 "$out/obj/tick_schedule_tb" | tee "$out/tick_schedule.log"

grep -qx "TICK PASS" "$out/tick_schedule.log"
