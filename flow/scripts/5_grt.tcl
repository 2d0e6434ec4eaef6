# ---------------------------------------------------------------------------
# 5_grt.tcl : global route, clock balance and repair on the routed estimate
# ---------------------------------------------------------------------------
# One session from the built tree to the guides of the detailed route. After the first global route,
# every edit is routed incrementally, so the clock nets keep their routes from the balance on, and the
# repair and the guides see the same wires. In R10 the repair worked from the parasitics of a first
# route written to SPEF in another session: those knew neither the balance's new clock buffers nor the
# repair's own buffers, so 205 slew violations stayed (up to 0.58 ns), the hold repair added 13,893
# buffers, and the second full route moved the clock arrivals by up to 100 ps against the first.
source flow/scripts/util.tcl
source flow/scripts/hold_endpoints.tcl
open_stage $build_dir/4_cts.odb {slow typ fast}
set ::clock_tree_built 1
read_constraints flow
set start [clock seconds]

# Parasitics of the current global routes for every net. The estimate from placement comes first only
# to empty the estimator's list of nets changed since its last estimate: the routed estimate leaves that
# list as it is, and the resizer stops on a list that is not empty (EST-0104, seen on R10's tree).
proc routed_parasitics {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc elapsed {what} {
    puts "$what: [expr {[clock seconds] - $::start}] s"
}

# Edits of the placement inside an incremental route: the cells that the edit added or resized are
# legalized with the others held, and the router routes again only the nets that changed.
proc legalize_and_route {placed stage} {
    global build_dir
    global_route -start_incremental
    legalize_changed $placed
    global_route -end_incremental -congestion_report_file $build_dir/${stage}_congestion.rpt
    routed_parasitics
}

# ===========================================================================
# Global route
# ===========================================================================
set overflow [global_route_all 5_grt_first]
elapsed "global route"
if {$overflow > 0} {
    save_stage 5_grt_overflow
    puts "FAIL: global routing leaves an overflow of $overflow (see $build_dir/5_grt_first_congestion.rpt)"
    exit 1
}
routed_parasitics
report_clock_arrivals
report_stage_timing 5_grt_first
report_failing_endpoints 5_grt_first

# ===========================================================================
# Clock balance on the routed clock nets
# ===========================================================================
# The clock nets into the bank channels come out of the global route up to twice as long as the tree
# stage estimated, and their leaves up to 130 ps later than it (R10), while the rest of the tree moved
# by about 11 ps. Where the routed spread exceeds clock_route_balance_spread, the leaves are balanced
# again on the routed estimate, in clock_balance_rounds rounds; the new delay buffers and the nets they
# split are routed incrementally before each round is judged. On a tree that the first route leaves
# within that spread, the balance gains nothing: R12's tree came out of its first route at 59.3 ps, and
# two rounds (1,671 buffers) left it at 59.3 ps with 30 ps more insertion delay.
set spread [register_spread]
puts [format "routed register spread %.1f ps, balanced above %.1f ps" $spread $clock_route_balance_spread]
for {set round 1} {$round <= $clock_balance_rounds && $spread > $clock_route_balance_spread} {incr round} {
    global_route -start_incremental
    balance_leaves 1 0 clkroute
    global_route -end_incremental -congestion_report_file $build_dir/5_grt_balance_congestion.rpt
    routed_parasitics
    report_clock_arrivals
    set spread [register_spread]
}
elapsed "clock balance"

# ===========================================================================
# Electrical and timing repair
# ===========================================================================
# The repair keeps a margin on the slew and load limits, and on setup and hold, for the difference
# between the routed estimate and the extracted wires; all three corners that sign-off times are loaded.
# Slew, load and setup are repaired on the routed estimate, each change routed incrementally by the
# resizer (R12: 319 slew violations and 45 setup endpoints, in 12 and 2 minutes).
#
# Hold is not. On the routed estimate every buffer that the hold repair inserts runs the incremental
# router again on one thread, and R12's repair of 10,194 endpoints had not printed its first hundred
# buffers after ten minutes. The routed estimate of every net is written to SPEF and read back as fixed
# parasitics, the nets that the hold repair creates get placement estimates, and the router's
# incremental mode stays open over the repair, so that the new buffers and the nets they split are
# routed in one pass at its end.
proc repair_electrical_and_setup {stage} {
    global grt_slew_margin grt_cap_margin grt_setup_margin max_buffer_percent max_utilization
    set placed [placement_snapshot]
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
    elapsed "$stage repair_design"
    repair_timing -setup -setup_margin $grt_setup_margin \
        -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
    elapsed "$stage repair_timing -setup"
    legalize_and_route $placed ${stage}_setup
}

proc repair_hold {stage} {
    global build_dir grt_hold_setup_margin grt_hold_margin max_buffer_percent max_utilization
    estimate_parasitics -global_routing -spef_file $build_dir/${stage}.spef
    estimate_parasitics -placement
    foreach corner {slow typ fast} { read_spef -corner $corner $build_dir/${stage}_$corner.spef }
    write_hold_endpoints $build_dir/${stage}_hold_endpoints.tsv
    set placed [placement_snapshot]
    global_route -start_incremental
    repair_timing -hold -setup_margin $grt_hold_setup_margin -hold_margin $grt_hold_margin \
        -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
    elapsed "$stage repair_timing -hold"
    legalize_changed $placed
    global_route -end_incremental -congestion_report_file $build_dir/${stage}_hold_congestion.rpt
    routed_parasitics
    foreach corner {slow typ fast} { file delete $build_dir/${stage}_$corner.spef }
}

repair_electrical_and_setup 5_grt_repair
repair_hold 5_grt_repair
report_stage_timing 5_grt_repair
# Legalizing moves cells, and the hold buffers lengthen nets: what either broke is repaired once more.
repair_electrical_and_setup 5_grt_second
repair_hold 5_grt_second
# The second hold repair splits nets after the last slew repair, and R12 came out of detailed routing
# with 8 pins over the slew limit (worst 0.348 ns) after a repair that had kept 20% of the limit in hand
# on the routed estimate: slew and load are repaired once more on the final routes.
set placed [placement_snapshot]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
elapsed "5_grt_final repair_design"
legalize_and_route $placed 5_grt_final
check_placement -verbose
global_connect
report_cell_share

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
report_clock_arrivals
report_stage_timing 5_grt
report_failing_endpoints 5_grt
write_guides $build_dir/5_grt.guide
save_stage 5_grt
