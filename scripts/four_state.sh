#!/bin/bash
# ---------------------------------------------------------------------------
# four_state.sh : whole design from unknown state in Icarus
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/four_state.sh [--case DIR] [--plant ack|gap|gate] [--out DIR]"
}

case_dir=tests/cases/clean
plant=none
out=build/four_state

while [ $# -gt 0 ]; do
    case $1 in
        --case)  case_dir=$2; shift 2 ;;
        --plant) plant=$2;    shift 2 ;;
        --out)   out=$2;      shift 2 ;;
        *)       usage; echo "FOUR-STATE FAIL: unknown option $1"; exit 1 ;;
    esac
done

# Tools
for tool in iverilog vvp python3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FOUR-STATE FAIL: $tool is not on PATH"
        exit 1
    fi
done

# Icarus 12 and older cannot evaluate the package's constant functions.
version=$(iverilog -V 2>&1 | head -1 || true)
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
    echo "FOUR-STATE FAIL: needs Icarus Verilog 13 or later, found: $version"
    exit 1
fi
echo "$version"

# Design copy
rm -rf "$out"
mkdir -p "$out/rtl"
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in $rtl_files; do
    cp "$file" "$out/rtl/"
done

# Icarus 13 aborts (elab_expr.cc:2677, failed assertion on packed dimensions) on a member select of an
# element of an unpacked array of packed structs. The copy reads the element into a signal first.
sed -i 's/^\(\s*\)assign second_position\s*= queue\[1\]\.position;/\1correction_t second_entry;\n\1assign second_entry = queue[1];\n\1assign second_position = second_entry.position;/' \
    "$out/rtl/output_stage.sv"

# Planted faults, to see the check fail
case $plant in
    none)
        ;;
    ack)
        # reg_ack loses its reset
        sed -i '0,/reg_ack\s*<= 1.b0;/{/reg_ack\s*<= 1.b0;/d}' "$out/rtl/register_port.sv"
        patched=$out/rtl/register_port.sv
        original=rtl/register_port.sv
        ;;
    gap)
        # The drain's request spacing counter loses its reset
        sed -i "/if (reset) begin/,/end else begin/{/gap *<= 4'(REQUEST_GAP);/d}" "$out/rtl/drain.sv"
        patched=$out/rtl/drain.sv
        original=rtl/drain.sv
        ;;
    gate)
        # Clock gates stay shut during reset
        sed -i 's/assign gate_open = enable | reset;/assign gate_open = enable;/' "$out/rtl/clock_gate.sv"
        patched=$out/rtl/clock_gate.sv
        original=rtl/clock_gate.sv
        ;;
    *)
        usage
        echo "FOUR-STATE FAIL: unknown fault $plant"
        exit 1
        ;;
esac
if [ "$plant" != none ]; then
    if cmp -s "$original" "$patched"; then
        echo "FOUR-STATE FAIL: fault $plant did not apply to $original"
        exit 1
    fi
    echo "planted fault $plant:"
    diff "$original" "$patched" || true
fi

# Build
{
    echo "+timescale+1ns/1ps"
    for file in $rtl_files; do
        echo "$out/rtl/$(basename "$file")"
    done
    echo sim/fakeram7_256x256.sv
    echo sim/fakeram_256x128.sv
    echo tests/models/icg_model.sv
    echo tests/four_state/four_state_tb.sv
} > "$out/files.f"

if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" -c "$out/files.f" > "$out/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/build.log" | tail -20
    echo "FOUR-STATE FAIL: the design did not build in Icarus"
    exit 1
fi

# Run
start=$(date +%s)
status=0
timeout 300 vvp -n "$out/four_state.vvp" +case="$case_dir" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
echo "run time $(( $(date +%s) - start )) s"

if [ $status -eq 124 ]; then
    echo "FOUR-STATE FAIL: vvp timed out after 300 s"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "FOUR-STATE FAIL: vvp exited with status $status"
    exit 1
fi
if grep -q "^ERROR\|FOUR-STATE FAIL" "$out/run.log" || ! grep -q "^FOUR-STATE PASS" "$out/run.log"; then
    [ "$plant" != none ] && echo "fault $plant was caught"
    echo "FOUR-STATE FAIL: see $out/run.log"
    exit 1
fi
echo "four-state run: PASS"
