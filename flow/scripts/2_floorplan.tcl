# ---------------------------------------------------------------------------
# 2_floorplan.tcl : outline from the synthesized area
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/1_synth.odb

# ===========================================================================
# Area
# ===========================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
report_cell_share
puts [format "synthesized area: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# ===========================================================================
# Outline
# ===========================================================================
# Width over height is the aspect ratio, and both sides sit on a grid of whole rows and sites.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {round(sqrt($core_area * $aspect_ratio) / $outline_grid) * $outline_grid}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $outline_grid) * $outline_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "core %.2f x %.2f um (aspect %.3f), die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 2_floorplan
