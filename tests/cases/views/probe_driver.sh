#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# probe_driver.sh : the view check with another driver on every input
# ---------------------------------------------------------------------------
# The models are exact for the specification's BUFx2_ASAP7_75t_R driver. This probe times the routed
# block and the models with CELL (default BUFx12f_ASAP7_75t_R) driving every input and clock pin, in
# both the sign-off SDC and the hand-off SDC of one mode and corner, and prints the check's comparison.
# It is a measurement, not a gate: it exits 0 whatever the differences, and 1 only if a step fails to run.
# Usage: tests/cases/views/probe_driver.sh [CELL] [MODE_CORNER]   (from the project root, after make views)
set -euo pipefail
cell=${1:-BUFx12f_ASAP7_75t_R}
view=${2:-func_slow}
mode=${view%_*}
corner=${view#*_}
build=${FLOW_BUILD:-build/willet_fec}
out=build/views_probe/$cell/$view
rm -rf "$out" && mkdir -p "$out/views"
cp "$build/willet_fec.lef" "$build/willet_fec_${view}_early.lib" "$build/willet_fec_${view}_late.lib" "$out/views/"
sed "s/-lib_cell BUFx2_ASAP7_75t_R /-lib_cell $cell /" "$build/willet_fec_$view.sdc" > "$out/views/willet_fec_$view.sdc"
grep -q "lib_cell $cell" "$out/views/willet_fec_$view.sdc"
printf 'source flow/constraints/%s.sdc\nset_driving_cell -lib_cell %s -pin Y [all_inputs]\n' "$mode" "$cell" > "$out/signoff.sdc"
run() {
    FLOW_BUILD=$build FLOW_THREADS=${FLOW_THREADS:-4} VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_SDC=$out/signoff.sdc \
        VIEWS_DIR=$out/views VIEWS_OUT=$out "$@" openroad -no_init -no_splash -exit scripts/check_views.tcl
}
run env VIEWS_STEP=routed > "$out/routed.log" 2>&1
run env VIEWS_STEP=model > "$out/model.log" 2>&1 || true
grep -E "most (optimism|pessimism)|arcs compared" "$out/model.log"
