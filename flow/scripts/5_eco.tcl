# ---------------------------------------------------------------------------
# 5_eco.tcl : timing and electrical repair from extracted wires, then a second route
# ---------------------------------------------------------------------------
# The routed wires of the first route are extracted, and the repair works from those parasitics:
# electrical limits first, then setup and hold. The repaired netlist is then routed again in full, the
# global route first: on a small routed test design (run record R09), this OpenROAD's incremental
# global route of a routed database took every routed wire off the capacity and left guides that
# missed the pins of the unchanged nets, on which the detailed router crashed.
source flow/scripts/util.tcl
open_stage $build_dir/5_drt.odb
set ::clock_tree_built 1
read_constraints flow
set start [clock seconds]

# ===========================================================================
# Extracted timing
# ===========================================================================
# The kit has one set of extraction rules, so both corners read the same parasitics. Placement
# estimates are made first, so that nets the repair creates or changes get an estimate of their own;
# the extracted parasitics then replace them on every routed net.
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
# The guides of the first route are dropped, since the routing that follows starts again. The
# incremental global route is opened around the repair only so that the router's records of the nets
# stay whole while the resizer edits them (without it, the first edit ends in a crash in
# GlobalRouter::addDirtyNet). With the router open, the resizer builds the trees of rebuffered nets
# from global routes, which do not exist for new nets (RSZ-0074), so setup is repaired by sizing alone:
# no rebuffering, cloning, pin swaps or buffer removal. Hold buffers and electrical repair are not
# affected.
foreach net [[block] getNets] { $net clearGuides }
global_route -start_incremental
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
puts "repair: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations
report_cell_share

# ===========================================================================
# Second route
# ===========================================================================
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set overflow [global_route_all 5_eco]
puts "global route: [expr {[clock seconds] - $start}] s"
if {$overflow > 0} {
    save_stage 5_eco_overflow
    puts "FAIL: the second global route leaves an overflow of $overflow (see $build_dir/5_eco_congestion.rpt)"
    exit 1
}
detailed_route_all 5_eco

# ===========================================================================
# Reports
# ===========================================================================
extract_and_read 5_eco_after
report_clock_arrivals
report_stage_timing 5_eco
report_failing_endpoints 5_eco
save_stage 5_eco
