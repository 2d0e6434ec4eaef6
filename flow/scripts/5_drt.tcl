# ---------------------------------------------------------------------------
# 5_drt.tcl : detailed routing
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/5_grt.odb
set start [clock seconds]

# ===========================================================================
# Detailed route
# ===========================================================================
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/5_drt_violations.rpt -output_maze $build_dir/5_drt_maze.log \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# ===========================================================================
# Checks
# ===========================================================================
set antenna_violations [check_antennas -report_file $build_dir/5_drt_antennas.rpt]
puts "antenna violations: $antenna_violations"
if {![design_is_routed]} {
    puts "FAIL: the design has unrouted nets"
    exit 1
}
save_stage 5_drt
