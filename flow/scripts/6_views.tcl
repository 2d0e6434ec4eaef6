# ---------------------------------------------------------------------------
# 6_views.tcl : hand-off views of the final layout for one corner
# ---------------------------------------------------------------------------
# VIEW_CORNER names the corner (slow or fast). Each corner's timing model is written in a session that
# loads that corner alone: with both corners loaded, the fast model would take the slow delays. The
# abstract LEF and the SDC do not depend on the corner and are written with the slow view.
source flow/scripts/util.tcl
set corner $::env(VIEW_CORNER)
open_stage $build_dir/6_final.odb [list $corner]

read_spef -corner $corner $build_dir/6_final_func.spef
set ::clock_tree_built 1
read_constraints func

write_timing_model -scene $corner -library_name willet_fec_$corner -cell_name willet_fec \
    $build_dir/willet_fec_$corner.lib
puts "timing model: $build_dir/willet_fec_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/willet_fec.lef
    write_sdc -no_timestamp $build_dir/willet_fec_func.sdc
    puts "abstract LEF: $build_dir/willet_fec.lef; constraints: $build_dir/willet_fec_func.sdc"
}
