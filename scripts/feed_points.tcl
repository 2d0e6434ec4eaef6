# ---------------------------------------------------------------------------
# feed_points.tcl : supply feed points on the M7 straps
# ---------------------------------------------------------------------------
# Run from the project root: openroad -no_init -exit scripts/feed_points.tcl
# Writes the [power] sources of signoff/willet_fec.toml from the grid in FEED_DB (default 2_pdn.odb).
source flow/scripts/util.tcl

set database [expr {[info exists ::env(FEED_DB)] ? $::env(FEED_DB) : "$build_dir/2_pdn.odb"}]
read_db $database
set core [[block] getCoreArea]
set layer [[ord::get_db_tech] findLayer M7]

# Feeds sit every feed_pitch along each rail's straps, VSS half a pitch above VDD, so that the two
# rails form a checkerboard like the bumps above them.
set lines {}
foreach {net start} [list VDD [expr {$feed_pitch / 4}] VSS [expr {3 * $feed_pitch / 4}]] {
    set straps {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            dict set straps [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
        }
    }
    if {![dict size $straps]} {
        puts "FAIL: $net has no M7 straps in $database"
        exit 1
    }
    set points {}
    foreach x [lsort -integer [dict keys $straps]] {
        lassign [dict get $straps $x] low high
        for {set y [expr {[microns [$core yMin]] + $start}]} {[dbu $y] < $high} {set y [expr {$y + $feed_pitch}]} {
            if {[dbu $y] > $low} { lappend points [format {["M7", %.3f, %.3f]} [microns $x] $y] }
        }
    }
    lappend lines "sources.$net = \[" {*}[lmap point $points { string cat "    " $point "," }] "\]"
    puts "$net: [llength $points] feed points on [dict size $straps] straps"
}

set config signoff/willet_fec.toml
set file [open $config]
set text [read $file]
close $file
set block_start [string first "sources.VDD = \[" $text]
set block_end [string first "\n\]" $text [string first "sources.VSS = \[" $text]]
if {$block_start < 0 || $block_end < 0} {
    puts "FAIL: $config has no sources.VDD and sources.VSS lists to replace"
    exit 1
}
set text [string replace $text $block_start [expr {$block_end + 2}] [join $lines \n]]
set file [open $config w]
puts -nonewline $file $text
close $file
puts "feed points written to $config"
