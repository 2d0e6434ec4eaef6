# ---------------------------------------------------------------------------
# 6_final.tcl : fill, final database, DEF and netlist
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
# FINAL_FROM names the routed stage the final views come from (5_drt, 5_eco or 5_hold; see flow.mk).
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_drt"}]
puts "final views from $final_from.odb"
open_stage $build_dir/$final_from.odb

# ===========================================================================
# Fill
# ===========================================================================
# Decaps first, then plain fillers close every remaining gap in the rows.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ===========================================================================
# Names
# ===========================================================================
# An instance that shares its name with a net is not legal in the Verilog netlist. Databases placed
# before the scan script named its enable buffers apart still have such pairs, so they are renamed here.
set renamed 0
foreach inst [[block] getInsts] {
    if {[[block] findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
        incr renamed
    }
}
puts "instances renamed away from a net of the same name: $renamed"

# ===========================================================================
# Final views
# ===========================================================================
# The database and the DEF are written before any extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
set physical_only [lsort -unique [lmap inst [[block] getInsts] {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]] ? [$master getName] : [continue]}
}]]
write_verilog $build_dir/6_final.v -remove_cells $physical_only
