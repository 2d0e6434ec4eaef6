# ---------------------------------------------------------------------------
# place_checks.tcl : legal macros and connected supplies
# ---------------------------------------------------------------------------
# Sourced by 3_place.tcl; stops the flow on any fault.

# Macros: inside the core, on the manufacturing grid, fixed, with a halo, and clear of each other.
set faults {}
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [dict values [find_macros]]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getHalo] eq "NULL"} { lappend faults "$name has no halo" }
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its own net. The grid itself is checked once the taps are in.
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get {POWER VDD GROUND VSS} $type]"
        }
    }
}

report_cell_share
if {[llength $faults]} {
    puts "FAIL: [llength $faults] placement faults"
    foreach fault [lrange $faults 0 49] { puts "  $fault" }
    exit 1
}
