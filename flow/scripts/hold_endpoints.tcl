# ---------------------------------------------------------------------------
# hold_endpoints.tcl : hold slack of every endpoint, by kind
# ---------------------------------------------------------------------------

# ===========================================================================
# Endpoint kinds
# ===========================================================================
# Kinds are decided from the endpoint first, then from the startpoint: a path from an SRAM into
# another SRAM is sram_in, and one from scan_in into the first SI pin of a chain is scan.
proc hold_pin_master {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

proc hold_pin_is_register {pin registers} {
    if {[$pin is_top_level_port]} { return 0 }
    return [dict exists $registers [get_full_name [$pin instance]]]
}

proc hold_endpoint_kind {endpoint startpoint registers} {
    if {[$endpoint is_top_level_port]} { return port_out }
    set master [hold_pin_master $endpoint]
    if {[$master isBlock]} { return sram_in }
    if {[string match ICG* [$master getName]]} { return gate }
    if {[string match SDF* [$master getName]] && [get_property $endpoint lib_pin_name] eq "SI"} { return scan }

    if {[$startpoint is_top_level_port]} { return port_in }
    if {[[hold_pin_master $startpoint] isBlock]} { return sram_out }
    if {[hold_pin_is_register $startpoint $registers] && [hold_pin_is_register $endpoint $registers]} {
        return functional
    }
    return ""
}

# ===========================================================================
# Hold endpoints
# ===========================================================================
# One row per hold endpoint: the pin, the startpoint of its worst path over the scenes loaded, the
# kind, and the hold slack in ps at each scene. Only timing is read, so the database is left as it is.
proc write_hold_endpoints {path} {
    set scene_names [sta::scenes]
    if {![llength $scene_names]} {
        puts "FAIL: no scene is defined for the hold endpoints"
        exit 1
    }

    # Worst path of each endpoint at each scene
    set slacks [dict create]
    set starts [dict create]
    foreach name $scene_names {
        foreach end [find_timing_paths -path_delay min -scenes $name -group_path_count 10000000 \
                         -endpoint_path_count 1] {
            set endpoint [$end pin]
            set key [get_full_name $endpoint]
            set slack [expr {1e12 * [$end slack]}]
            if {[dict exists $slacks $key $name] && [dict get $slacks $key $name] <= $slack} continue
            dict set slacks $key $name $slack
            if {![dict exists $starts $key] || $slack < [lindex [dict get $starts $key] 1]} {
                dict set starts $key [list $endpoint $slack [get_property $end startpoint]]
            }
        }
    }
    if {![dict size $slacks]} {
        puts "FAIL: no hold endpoint was found at scenes $scene_names"
        exit 1
    }

    # Kinds and rows
    set registers [dict create]
    foreach inst [all_registers] { dict set registers [get_full_name $inst] 1 }
    set rows {}
    set undecided {}
    set counts [dict create]
    dict for {key entry} $starts {
        lassign $entry endpoint slack startpoint
        set kind [hold_endpoint_kind $endpoint $startpoint $registers]
        set start_name [get_full_name $startpoint]
        if {$kind eq ""} {
            lappend undecided "$key from $start_name"
            continue
        }
        dict incr counts $kind
        set row [list $key $start_name $kind]
        foreach name $scene_names {
            lappend row [expr {[dict exists $slacks $key $name] ? [format %.2f [dict get $slacks $key $name]] : "-"}]
        }
        lappend rows [join $row \t]
    }
    if {[llength $undecided]} {
        puts "FAIL: [llength $undecided] hold endpoints of no known kind, among them:\n[join [lrange $undecided 0 9] \n]"
        exit 1
    }

    set file [open $path w]
    puts $file [join [concat endpoint startpoint kind [lmap name $scene_names { string cat slack_$name }]] \t]
    puts $file [join [lsort $rows] \n]
    close $file
    puts "hold endpoints: [llength $rows] at scenes $scene_names, written to $path"
    dict for {kind count} $counts { puts [format "  %-10s %6d" $kind $count] }
}
