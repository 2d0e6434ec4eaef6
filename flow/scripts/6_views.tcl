# ---------------------------------------------------------------------------
# 6_views.tcl : hand-off views of the final layout
# ---------------------------------------------------------------------------
# VIEW names the session: layout (abstract and netlists) or MODE_CORNER (the SDC of that mode at that
# corner, such as func_slow). The timing models come from 6_model.tcl and write_model.py.
source flow/scripts/util.tcl
set view $::env(VIEW)
set spef $build_dir/6_final_func.spef

# ===========================================================================
# Abstract and netlists
# ===========================================================================
if {$view eq "layout"} {
    open_stage $build_dir/6_final.odb [list slow]
    # abstract_obstructions.py (flow.mk) extends this abstract's obstructions to the whole outline.
    write_abstract_lef -bloat_occupied_layers $build_dir/willet_fec_shapes.lef

    # The plain netlist leaves out taps, fill and decaps, as 6_final.v does. The LVS netlist keeps
    # every cell, because decaps and taps hold devices in the GDS.
    set physical_only [lsort -unique [lmap inst [[block] getInsts] {
        set master [$inst getMaster]
        expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]] ? [$master getName] : [continue]}
    }]]
    write_verilog -remove_cells $physical_only $build_dir/willet_fec.v
    write_verilog -include_pwr_gnd $build_dir/willet_fec_pg.v
    exit
}

# ===========================================================================
# Constraints of one mode at one corner
# ===========================================================================
# One corner a session, as sign-off times them: each budget names the register nearest the mean clock
# arrival of that corner, which is not the same register at the slow and the fast corner (R16: func at
# SS names u_chien_forney.head_even[2][2]$_DFF_P_ for clk). The SPEF is the one extraction that the
# kit's rules give, read for the corner.
lassign [split $view _] mode corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
    puts "FAIL: VIEW must be layout or MODE_CORNER with mode func or shift and corner slow or fast, not '$view'"
    exit 1
}
# The view check's own small case names its database, parasitics ("none"), sign-off SDC and output.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting SDC_DB $build_dir/6_final.odb]
set spef     [setting SDC_SPEF $spef]
set source   [setting SDC_SOURCE flow/constraints/$mode.sdc]
set target   [setting SDC_OUT $build_dir/willet_fec_$view.sdc]

open_stage $database [list $corner]
if {$spef ne "none"} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc_checked $source
set written $target.written
write_sdc -no_timestamp $written

# write_sdc gives the design-wide derates as '-early 0.9500' and '-late 1.0500' without their types. The
# source sets them on cell and net delays only; without a type a reader may also derate the library's
# setup and hold times, so the types are written out. Any other derate line stays as written.
set file [open $written]
set lines [split [read $file] \n]
close $file
set file [open $target w]
foreach line $lines {
    if {[regexp {^set_timing_derate (-early|-late) ([\d.]+)$} $line -> side value]} {
        set line "set_timing_derate $side -cell_delay -net_delay $value"
    }
    puts $file $line
}
close $file
file delete $written
