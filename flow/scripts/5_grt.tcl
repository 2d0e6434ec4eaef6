# ---------------------------------------------------------------------------
# 5_grt.tcl : global routing, repair on routed wires and antennas
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints flow
set start [clock seconds]

# ===========================================================================
# Global route
# ===========================================================================
set overflow [global_route_all 5_grt]
puts "global route: [expr {[clock seconds] - $start}] s"

# Detailed routing starts only from a global route without overflow; with overflow, the database is
# saved for the congestion map and the stage stops.
if {$overflow > 0} {
    save_stage 5_grt_overflow
    puts "FAIL: global routing leaves an overflow of $overflow (see $build_dir/5_grt_congestion.rpt)"
    exit 1
}

# ===========================================================================
# Repair on global-route parasitics
# ===========================================================================
estimate_parasitics -global_routing
report_clock_arrivals
report_stage_timing 5_grt_before_repair
report_failing_endpoints 5_grt_before_repair
if {$grt_repair} {
    repair_design
    puts "repair_design: [expr {[clock seconds] - $start}] s"
    set hold_repair [expr {$grt_repair_hold ? "-hold" : ""}]
    repair_timing -setup {*}$hold_repair -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/5_grt_congestion_repair.rpt
}
puts "repair: [expr {[clock seconds] - $start}] s"

# ===========================================================================
# Antennas
# ===========================================================================
# The technology LEF of this kit states no antenna rules, so the check is expected to pass without
# diodes. A violation stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/5_grt_antennas.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
    puts "FAIL: $antenna_violations antenna violations after global routing"
    exit 1
}

# ===========================================================================
# Reports
# ===========================================================================
global_connect
estimate_parasitics -global_routing
report_clock_arrivals
report_stage_timing 5_grt
report_failing_endpoints 5_grt
report_cell_share
write_guides $build_dir/5_grt.guide
save_stage 5_grt
