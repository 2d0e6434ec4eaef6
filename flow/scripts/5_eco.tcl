# ---------------------------------------------------------------------------
# 5_eco.tcl : timing and electrical repair on the routed database
# ---------------------------------------------------------------------------
# The routed wires are extracted, and the repair works from those parasitics: electrical limits
# first, then setup and hold. Only new and resized cells move, and only the nets on them are routed
# again, so the rest of the detailed route stands.
source flow/scripts/util.tcl
open_stage $build_dir/5_drt.odb
set ::clock_tree_built 1
read_constraints flow
set start [clock seconds]

# ===========================================================================
# Extracted timing
# ===========================================================================
# The kit has one set of extraction rules, so both corners read the same parasitics.
# Placement estimates are made first, so that nets the repair creates or changes get an estimate of
# their own; the extracted parasitics then replace them on every routed net.
proc extract_and_read {name} {
    global build_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $build_dir/$name.spef
    write_spef $spef
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract_and_read 5_eco_before
report_clock_arrivals
report_stage_timing 5_eco_before
report_failing_endpoints 5_eco_before
puts "extraction: [expr {[clock seconds] - $start}] s"

# ===========================================================================
# Repair
# ===========================================================================
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set existing {}
foreach inst [[block] getInsts] { dict set existing [$inst getName] [[$inst getMaster] getName] }

# The incremental global route records every net the repair changes. The repair's parasitics come from
# the placement estimate and the extracted wires, not from the global router: with global-route
# parasitics, each inserted repeater re-runs the router over the whole grid (see the global-route
# stage).
global_route -start_incremental
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"
# Pin swaps and buffer removal change the nets of cells that keep their master, which the selection of
# nets to route again below would not find, so both are left out.
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization \
    -skip_pin_swap -skip_buffer_removal
puts "repair: [expr {[clock seconds] - $start}] s"

# Cells that kept their master are locked around the legalization, so only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $existing $name]} continue
    if {[dict get $existing $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Every net on a new or resized cell loses its wires and is routed again.
set changed 0
set rerouted 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "new or resized cells: $changed; nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt

# ===========================================================================
# Detailed route of the changed nets
# ===========================================================================
detailed_route -output_drc $build_dir/5_eco_violations.rpt -droute_end_iter $eco_route_end_iteration -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
if {![design_is_routed]} {
    puts "FAIL: the design has unrouted nets after the repair"
    exit 1
}

# ===========================================================================
# Reports
# ===========================================================================
extract_and_read 5_eco_after
report_stage_timing 5_eco
report_failing_endpoints 5_eco
report_cell_share
save_stage 5_eco
