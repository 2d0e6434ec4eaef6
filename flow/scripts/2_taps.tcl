# ---------------------------------------------------------------------------
# 2_taps.tcl : well taps and endcaps
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/2_pdn.odb

tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
global_connect

# Both supplies must be one piece from the M7 straps down to every tap's rails.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: $net: $message"
        exit 1
    }
}

save_stage 2_taps
