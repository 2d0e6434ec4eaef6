# ---------------------------------------------------------------------------
# scan_stitch.tcl : sixteen scan chains stitched by location
# ---------------------------------------------------------------------------
# Sourced by 3_place.tcl after global placement.

# ===========================================================================
# Flops by domain
# ===========================================================================
set domains {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain ni {clk reg_clk}} {
        puts "FAIL: scan flop [$inst getName] is clocked from '$domain', not clk or reg_clk"
        exit 1
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $x $y $inst]
}

# ===========================================================================
# Order
# ===========================================================================
# Each chain takes a strip of the die of equal flop count, from west to east. Within the strip it
# climbs the western half and comes down the eastern half, in bands of about ten rows, so that both ends
# lie at the south.
proc serpentine {flops band} {
    set ordered {}
    foreach {half north} {0 1 1 0} {
        set side [lsort -integer -index 0 $flops]
        set middle [expr {[llength $side] / 2}]
        set side [expr {$half ? [lrange $side $middle end] : [lrange $side 0 [expr {$middle - 1}]]}]
        set bands {}
        foreach flop $side { dict lappend bands [expr {[lindex $flop 1] / $band}] $flop }
        set keys [lsort -integer [dict keys $bands]]
        if {!$north} { set keys [lreverse $keys] }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {$turn % 2} { set row [lreverse $row] }
            lappend ordered {*}$row
            incr turn
        }
    }
    return $ordered
}

# Neighbours on a chain share a clock net, so that a scan hop never crosses from a clock gate's subtree
# to the free-running tree or to another gate's, whose latencies differ by up to 180 ps. Each chain takes
# its flops one clock net at a time, nets from west to east by their mean position.
proc by_clock_net {flops band} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
    }
    set keyed {}
    dict for {net members} $groups {
        set x 0.0
        foreach flop $members { set x [expr {$x + [lindex $flop 0]}] }
        lappend keyed [list [expr {$x / [llength $members]}] $members]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend ordered {*}[serpentine [lindex $group 1] $band]
    }
    return $ordered
}

set band [dbu 2.7]
set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chains $chain [by_clock_net [lrange $core_flops $first $last] $band]
}
dict set chains $register_chain [by_clock_net [dict get $domains reg_clk] $band]

# ===========================================================================
# Stitching
# ===========================================================================
set enable_net [[[block] findBTerm scan_enable] getNet]
set enable_buffer [[ord::get_db] findMaster $scan_enable_buffer]
set enable_loads {}
set first_stages 0
dict for {chain flops} $chains {
    set flops [lmap flop $flops { lindex $flop 2 }]
    set domain [expr {$chain == $register_chain ? "reg_clk" : "clk"}]

    # A chain never ends on a first synchronizer stage or another crossing receiver, so such a flop
    # moves ahead of the last.
    set position [expr {[llength $flops] - 1}]
    while {$position > 0 && [chain_end_barred [lindex $flops $position] $domain]} { incr position -1 }
    if {$position != [llength $flops] - 1} {
        set flops [concat [lrange $flops 0 [expr {$position - 1}]] [lrange $flops [expr {$position + 1}] end] \
            [list [lindex $flops $position]]]
    }
    foreach flop $flops { incr first_stages [string match $synchronizer_first_stage [$flop getName]] }

    set scan_in  [[block] findBTerm "scan_in\[$chain\]"]
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # The RTL ties each scan output low, and that tie cell goes once the chain drives the port.
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {[llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        set driver [$tie getFirstOutput]
        if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
        odb::dbNet_destroy $tie
    }
    puts [format "scan chain %2d: %5d flops on %-7s ends at %s" $chain [llength $flops] $domain [[lindex $flops end] getName]]

    foreach flop $flops { lappend enable_loads [$flop findITerm SE] }
}

# ===========================================================================
# Scan enable tree
# ===========================================================================
# Every run of scan_enable_group neighbours along the chains gets a buffer at its centre, level by level,
# until scan_enable itself drives no more than one group.
set level 0
while {[llength $enable_loads] > $scan_enable_group} {
    set drivers {}
    for {set first 0} {$first < [llength $enable_loads]} {incr first $scan_enable_group} {
        set name "scan_enable_${level}_[expr {$first / $scan_enable_group}]"
        set buffer [odb::dbInst_create [block] $enable_buffer ${name}_buffer]
        set net [odb::dbNet_create [block] $name]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        set group [lrange $enable_loads $first [expr {$first + $scan_enable_group - 1}]]
        foreach load $group {
            $load disconnect
            $load connect $net
            lassign [[$load getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    puts "scan enable level $level: [llength $drivers] buffers"
    set enable_loads $drivers
    incr level
}
foreach load $enable_loads {
    $load disconnect
    $load connect $enable_net
}
puts "first synchronizer stages in chains: $first_stages"
