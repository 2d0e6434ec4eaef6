# ---------------------------------------------------------------------------
# make_views.tcl : layout and hand-off views of the view-check case
# ---------------------------------------------------------------------------
# Run by make_views.py from the project root, with FLOW_BUILD at the case folder and CASE_STEP=layout.
# The other views come from the flow's own view stages.
source flow/scripts/util.tcl
set step $::env(CASE_STEP)
set views $build_dir/clean

# ===========================================================================
# Layout
# ===========================================================================
if {$step eq "layout"} {
    source $orfs_vars
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
    read_verilog $build_dir/mini.v
    link_design mini
    initialize_floorplan -site asap7sc7p5t -die_area {0 0 12.96 12.96} -core_area {2.16 2.16 10.8 10.8}
    source $::env(MAKE_TRACKS)

    # Inputs on the south edge (M5), outputs on the west edge (M4), as the block has them.
    set x 3.852
    foreach name {clk in_a in_b} {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + 1.92}]
    }
    set y 4.332
    foreach name {out_y out_z} {
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
        set y [expr {$y + 1.92}]
    }

    set x 2.16
    foreach inst [[block] getInsts] {
        $inst setLocation [dbu $x] [dbu 2.16]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 0.216}]
    }
    detailed_placement
    write_db $build_dir/mini.odb
    file mkdir $views
    write_abstract_lef -bloat_occupied_layers $build_dir/mini_shapes.lef
    exit
}

