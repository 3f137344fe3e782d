#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/final.v}
out=${BIST_OUT:-build/bist-final}
fault=${BIST_FAULT:-}
jobs=${JOBS:-4}
mkdir -p "$out"
rm -f "$out/bist_final.log" "$out/bist_final.txt" "$out/bist_fault.svh"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for input in "$netlist" ${fault:+"$fault"}; do
    if [[ ! -f $input ]]; then
        echo "BIST FINAL FAIL: $input does not exist"
        exit 1
    fi
done

# A planted fault goes into the testbench as an include.
defines=()
if [[ -n $fault ]]; then
    cp "$fault" "$out/bist_fault.svh"
    defines=(-DBIST_FAULT "+incdir+$out")
fi

# MODELS
# Verilator cannot run the kit's sequential primitives, so the cells come from Liberty, as in the scan
# shift simulation. Without cell delays this avoids the race that Icarus shows behind the clock tree.
# The SRAMs are the kit's models in their functional form.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib;
             read_liberty -ignore_miss_func $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib;
             write_verilog -noattr $out/cells.v"

verilator --binary -j "$jobs" -O3 --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
    "${defines[@]}" --top-module bist_final_tb --Mdir "$out/verilator" -o bist_final \
    tb/bist_final_tb.sv tb/sg13g2_slgcp_1.sv "$netlist" "$out/cells.v" \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -y "$sram" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }

# SIMULATION
"$out/verilator/bist_final" +verilator+rand+reset+2 > "$out/bist_final.log" 2>&1 || true
{
    echo "Memory BIST on $netlist${fault:+, with the fault of $fault}"
    grep -E "^(macro |BIST_|STATUS |BIST FINAL|write |read )" "$out/bist_final.log" || true
} > "$out/bist_final.txt"
cat "$out/bist_final.txt"
grep -qx "BIST FINAL PASS" "$out/bist_final.log"
