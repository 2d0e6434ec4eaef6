# ---------------------------------------------------------------------------
# 2_pdn.tcl : power grid on M1 to M7
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/2_pins.odb

# ===========================================================================
# Supplies
# ===========================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
# M7 carries one VSS and one VDD strap in every feed pitch, half a pitch apart and centred on the core,
# so that each rail has a strap under every feed point.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
set core_width [microns [[[block] getCoreArea] dx]]
set m7_offset [expr {fmod($core_width, $feed_pitch / 2) / 2 + $feed_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$feed_pitch / 2 - $m7_width}] \
    -pitch $feed_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, under the deck's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ===========================================================================
# Macro grid
# ===========================================================================
# The macros' supply pins run along M4 and are strapped by the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ===========================================================================
# Track shares
# ===========================================================================
# A track counts as taken where a minimum wire on it would come within the strap's spacing.
proc track_share {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set core [[block] getCoreArea]
    set grid [[block] findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set low  [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set tracks [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]

    set spans {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
                set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
                if {$length < $width} continue
                set reach [expr {[$layer getSpacing $width $length] + [$layer getWidth] / 2}]
                if {$vertical} {
                    lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                } else {
                    lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
    }
    set taken 0
    foreach track $tracks {
        foreach span $spans {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr taken
                break
            }
        }
    }
    return [list $taken [llength $tracks]]
}

set over 0
foreach {layer limit} [list M6 $m6_track_limit M7 $m7_track_limit] {
    lassign [track_share $layer] taken tracks
    set share [expr {double($taken) / $tracks}]
    puts [format "grid share of %s: %d of %d tracks, %.1f%% (limit %.0f%%)" $layer $taken $tracks [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} { set over 1 }
}
if {$over} {
    puts "FAIL: the grid takes more than its share of tracks"
    exit 1
}

save_stage 2_pdn
