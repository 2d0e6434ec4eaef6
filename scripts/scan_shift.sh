#!/bin/bash
# ---------------------------------------------------------------------------
# scan_shift.sh : gate-level scan shift through all sixteen chains
# ---------------------------------------------------------------------------
# Usage: scripts/scan_shift.sh [--db FILE] [--out DIR] [--cut CHAIN]
set -uo pipefail

database=build/willet_fec/6_final.odb
out=build/scan_shift
cut=""
while [ $# -gt 0 ]; do
    case $1 in
        --db)        database=$2; shift 2 ;;
        --out)       out=$2; shift 2 ;;
        --cut)       cut=$2; shift 2 ;;
        *) echo "SCAN SHIFT FAIL: unknown argument $1"; exit 1 ;;
    esac
done

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# ===========================================================================
# Inputs and tools
# ===========================================================================
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
models="sim/fakeram7_256x256.sv sim/fakeram_256x128.sv tests/models/icg_model.sv"
for tool in openroad python3 verilator; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$database" $models build/willet_fec/orfs_vars.tcl; do
    [ -r "$file" ] || fail "$file is missing"
done
[ -d "$kit_models" ] || fail "$kit_models is missing"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# ===========================================================================
# Netlist and chain table
# ===========================================================================
# The database is copied first, because the flow may replace it during the run.
cp "$database" "$out/input.odb" || fail "cannot copy $database"
SCAN_DB=$out/input.odb SCAN_OUT=$out SCAN_CUT=$cut FLOW_BUILD=build/willet_fec FLOW_THREADS=4 \
    timeout 600 openroad -no_init -no_splash -exit scripts/scan_shift_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
grep -E "^(FAIL|planted|scan flops|instances renamed)" "$out/netlist.log"
[ $status -eq 0 ] && [ -s "$out/netlist.v" ] && [ -s "$out/chains.svh" ] || {
    tail -20 "$out/netlist.log"
    fail "netlist not written (openroad exit $status)"
}
structure_faults=$(grep -c "^FAIL" "$out/netlist.log")
rm -f "$out/input.odb"

python3 scripts/scan_shift_cells.py --kit "$kit_models" --netlist "$out/netlist.v" \
    --supplied $models --out "$out/cells.v" || fail "cell models incomplete"

# ===========================================================================
# Simulation
# ===========================================================================
sources="$out/cells.v $models $out/netlist.v scripts/scan_shift_tb.sv"
# Verilator has no X, so every flop and undriven net starts at a random value instead, and the shifted
# pattern must replace all of it. Icarus did not finish this netlist within 15 minutes.
timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb -I"$out" \
    $sources > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "verilator build failed"; }
echo "built in $((SECONDS - start)) s"

timeout 600 "$out/obj/scan_shift_tb" +verilator+seed+7 +verilator+rand+reset+2 +verilator+quiet > "$out/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|SCAN)" "$out/run.log"
echo "finished in $((SECONDS - start)) s"

grep -q "^SCAN SHIFT FAIL" "$out/run.log" && exit 1
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q "^SCAN SHIFT PASS" "$out/run.log" || fail "simulation gave no verdict"
[ "$structure_faults" -eq 0 ] || fail "$structure_faults faults in the chain structure"
exit 0
