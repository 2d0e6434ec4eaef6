# ---------------------------------------------------------------------------
# 6_report.tcl : extracted timing and picture of the routed design
# ---------------------------------------------------------------------------
# REPORT_MODE names the mode (func or shift); each mode is read in a session of its own.
source flow/scripts/util.tcl
set mode $::env(REPORT_MODE)
open_stage $build_dir/6_final.odb

# The SLVT share is judged before the extraction and the report are written, so that a failed stage
# leaves no report for make to take as current.
report_cell_share

# ===========================================================================
# Extraction
# ===========================================================================
# The kit has one set of extraction rules, so both corners read the same parasitics.
set spef $build_dir/6_final_$mode.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
read_constraints $mode
report_clock_arrivals
report_stage_timing 6_final_$mode

# ===========================================================================
# Picture of the routed design
# ===========================================================================
# The detailed router's log gives the wire length on each layer (logs/5_drt.log).
if {$mode eq "func"} {
    save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $build_dir/6_final.png
}
