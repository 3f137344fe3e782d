#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/flow/results/5_place.odb}
chains=${2:-build/flow/reports/scan_chains.txt}
out=${SCAN_OUT:-build/scan}
simulator=${SCAN_SIMULATOR:-verilator}
jobs=${JOBS:-4}
mkdir -p "$out"
rm -f "$out/scan_shift.log"

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for input in "$database" "$chains"; do
    if [[ ! -f $input ]]; then
        echo "SCAN SHIFT FAIL: $input does not exist"
        exit 1
    fi
done

# NETLIST
SCAN_ODB=$database SCAN_NETLIST=$out/loches_scan.v \
    openroad -no_init -no_splash -exit scripts/write_scan_netlist.tcl > "$out/netlist.log" 2>&1 ||
    { tail -20 "$out/netlist.log"; exit 1; }
scan_flops=$(awk '/^scan flip-flops/ {print $3}' "$out/netlist.log")

# CHAIN LENGTHS
# The flow reports each chain as it stitches it, and every scan flip-flop must be on one.
mapfile -t lengths < <(awk '/^chain [0-9]+ length/ {print "+length" $2 "=" $4}' "$chains")
chained=$(awk '/^chain [0-9]+ length/ {sum += $4} END {print sum + 0}' "$chains")
echo "${#lengths[@]} chains in $chains hold $chained of ${scan_flops:-no} scan flip-flops"
if [[ ${#lengths[@]} -ne 8 || $chained != "$scan_flops" ]]; then
    echo "SCAN SHIFT FAIL: the chain report does not cover the netlist"
    exit 1
fi

# SIMULATION
# Verilator cannot run the kit's sequential primitives, so it gets cell models made from Liberty.
# The kit's own models run in Icarus, three times slower, and only before the clock tree: with no
# delay on Q, a flip-flop behind more clock buffers than its neighbour takes the neighbour's new bit.
case $simulator in
verilator)
    yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib;
                 read_liberty -ignore_miss_func $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib;
                 write_verilog -noattr $out/cells.v"
    verilator --binary -j "$jobs" -O3 --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module scan_shift_tb --Mdir "$out/verilator" -o scan_shift \
        tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.sv "$out/loches_scan.v" "$out/cells.v" \
        -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        -y "$sram" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }
    "$out/verilator/scan_shift" +verilator+rand+reset+2 "${lengths[@]}" | tee "$out/scan_shift.log"
    ;;
icarus)
    iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" tb/scan_shift_tb.sv "$out/loches_scan.v" \
        -l "$platform/verilog/sg13g2_stdcell.v" \
        -l "$platform/verilog/sg13g2_io.v" \
        -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        -l "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        -y "$sram" -Y .v 2> "$out/compile.log" || { grep -v "sorry: ifnone" "$out/compile.log"; exit 1; }
    vvp -n "$out/scan_shift.vvp" "${lengths[@]}" | tee "$out/scan_shift.log"
    ;;
*)
    echo "SCAN SHIFT FAIL: unknown simulator $simulator"
    exit 1
    ;;
esac

grep -qx "SCAN SHIFT PASS" "$out/scan_shift.log"
