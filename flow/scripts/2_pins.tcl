# ---------------------------------------------------------------------------
# 2_pins.tcl : stream pins south, register and test pins west
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/2_macros.odb

source flow/scripts/pin_order.tcl

set ports {}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set ordered [concat $south_pins $west_pins]
set missing [lmap name $ordered { expr {$name in $ports ? [continue] : $name} }]
set unplanned [lmap name $ports { expr {$name in $ordered ? [continue] : $name} }]
if {[llength $missing] || [llength $unplanned]} {
    puts "FAIL: ports missing from the design: $missing"
    puts "FAIL: ports with no planned place: $unplanned"
    exit 1
}

# ===========================================================================
# Geometry
# ===========================================================================
set die  [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [microns [$die xMax]]

# Pins sit on the pin layers' tracks: M5 tracks start at 0.012 um, M4 tracks likewise, both at 0.048 um.
set track_pitch  0.048
set track_offset 0.012

set south_span  [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set south_first [expr {[snap_down [expr {($die_width - $south_span) / 2}] $track_pitch] + $track_offset}]
if {$south_first < $pin_corner_space} {
    puts "FAIL: [llength $south_pins] south pins at $south_pin_pitch um do not fit the $die_width um edge"
    exit 1
}

# West pins fill the edge below the lowest macro halo of the west cluster.
set lowest [microns [$core yMax]]
foreach inst [dict values [find_macros]] {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} { set lowest [expr {min($lowest, [microns [$box yMin]])}] }
}
set west_first [expr {[snap_down [expr {[microns [$core yMin]] + $pin_corner_space}] $track_pitch] + $track_offset}]
set west_last  [expr {$west_first + ([llength $west_pins] - 1) * $west_pin_pitch}]
if {$west_last > $lowest - $macro_halo} {
    puts "FAIL: [llength $west_pins] west pins at $west_pin_pitch um reach $west_last um, above the west macros at $lowest um"
    exit 1
}

# ===========================================================================
# Placement
# ===========================================================================
suppress_message PPL 70
set x $south_first
foreach name $south_pins {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $south_pin_pitch}]
}
set y $west_first
foreach name $west_pins {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
}
puts [format "south pins %d from x %.3f to %.3f um, west pins %d from y %.3f to %.3f um" \
    [llength $south_pins] $south_first [expr {$south_first + $south_span}] [llength $west_pins] $west_first $west_last]

save_stage 2_pins
