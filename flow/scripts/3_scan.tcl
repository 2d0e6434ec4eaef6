# ---------------------------------------------------------------------------
# 3_scan.tcl : plain flops swapped for scan flops
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/2_taps.odb

# ===========================================================================
# Swap
# ===========================================================================
# Every DFFHQN becomes the SDFH of its size and Vt. odb swaps only masters with the same pins, and
# SDFH adds SE and SI, so each flop is made anew under its own name. SE goes straight to scan_enable
# and SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set enable_net [[[block] findBTerm scan_enable] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
    if {![dict exists $scan_flop_swaps $size]} {
        puts "FAIL: $name has no scan twin"
        exit 1
    }
    set twin [$db findMaster [dict get $scan_flop_swaps $size]_ASAP7_75t_$flavour]
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create [block] $twin $flop]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"
report_cell_share

save_stage 3_scan
