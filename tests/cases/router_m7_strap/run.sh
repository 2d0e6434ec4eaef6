#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : detailed router on an M7 strap, for a cut kit copy
# ---------------------------------------------------------------------------
# Usage: tests/cases/router_m7_strap/run.sh KIT_PLATFORM_DIR OUT_DIR
# Takes the platform's gcd through global routing on the given kit copy, adds one VDD strap on M7 and
# runs three detailed-route iterations. Exit 0 when the router finishes, non-zero when it crashes.
set -euo pipefail
platform=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"

make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" PLATFORM_DIR="$platform" \
    WORK_HOME="$out/orfs" NUM_CORES=4 grt > "$out/flow.log" 2>&1

cat > "$out/strap.tcl" <<TCL
read_db $out/orfs/results/asap7/gcd/base/5_1_grt.odb
set block [ord::get_db_block]
set die [\$block getDieArea]
set strap [odb::dbSWire_create [\$block findNet VDD] ROUTED]
odb::dbSBox_create \$strap [[ord::get_db_tech] findLayer M7] [expr {[\$die xMin] + 1000}] [\$die yMin] \
    [expr {[\$die xMin] + 3176}] [\$die yMax] STRIPE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 3 -verbose 1
puts "router finished"
TCL
openroad -no_init -no_splash -threads 4 -exit "$out/strap.tcl" > "$out/route.log" 2>&1
grep -q "router finished" "$out/route.log"
