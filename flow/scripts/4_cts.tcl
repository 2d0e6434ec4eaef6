# ---------------------------------------------------------------------------
# 4_cts.tcl : clock trees, SRAM clock pins and timing repair
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/3_place.odb
read_constraints flow
set start [clock seconds]

# ===========================================================================
# SRAM clock pins off the tree
# ===========================================================================
# The tree builder would put the ten SRAMs on a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off and hung on the register tree after it is built.
set sram_clock_pins {}
dict for {key inst} [find_macros] {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ===========================================================================
# Tree
# ===========================================================================
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
puts "tree: [expr {[clock seconds] - $start}] s"

# ===========================================================================
# Long branches, SRAM clock pins and leaf balance
# ===========================================================================
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals
source flow/scripts/clock_balance.tcl
puts "balance: [expr {[clock seconds] - $start}] s"

# ===========================================================================
# Timing repair on the built tree
# ===========================================================================
# The port budgets follow the tree through at_mean_arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_arrivals

# Hold is left to the global route. On this estimate the clock of launch and capture on different leaf
# nets is misjudged by up to 30 ps (run R18), so a margin that covered it would repair about 11,600
# endpoints, most of them needlessly.
repair_timing -setup -setup_margin $setup_margin \
    -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
puts "repair: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_arrivals
report_stage_timing cts
report_cell_share

save_stage 4_cts
