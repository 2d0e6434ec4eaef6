# ---------------------------------------------------------------------------
# 3_report.tcl : timing, congestion and picture of the placed design
# ---------------------------------------------------------------------------
# REPORT_MODE names the mode (func or shift); each mode is read in a session of its own.
source flow/scripts/util.tcl
set mode $::env(REPORT_MODE)
open_stage $build_dir/3_place.odb
read_constraints $mode
estimate_parasitics -placement
set report $build_dir/3_place_$mode.rpt

# ===========================================================================
# Constraint checks
# ===========================================================================
# Unconstrained endpoints, unclocked registers and loops fail the stage, as does an SLVT share over its
# limit. Both are judged before the report is written, so that a failed stage leaves no report for make
# to take as current.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_check [utl::redirectStringEnd]
puts -nonewline $setup_check
check_setup_listing $mode $setup_check $build_dir/3_report_$mode.faults
report_cell_share

# ===========================================================================
# Timing at the slow and fast corners
# ===========================================================================
utl::redirectFileBegin $report
puts "mode $mode, placed, estimated parasitics, 5% OCV and 10% on the SRAMs"
report_cell_share
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_wns  [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast (report %s)" \
    $mode [expr {1e12 * $setup_wns}] [expr {1e12 * $setup_tns}] [expr {1e12 * $hold_wns}] $report]

# ===========================================================================
# Picture
# ===========================================================================
# The routing estimate of the placed design is global placement's own (GPL-1005 in 3_place.log), because
# a global route here takes over twenty minutes.
if {$mode eq "func"} {
    save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Placement Density} true} $build_dir/3_place.png
}
