# ---------------------------------------------------------------------------
# clock_balance.tcl : long clock branches split, leaf arrivals balanced
# ---------------------------------------------------------------------------
# Sourced by 4_cts.tcl once the trees are built.

proc clock_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_clock_buffer {inst} {
    expr {[[$inst getMaster] getType] eq "CORE" && [llength [single_input $inst]] && [string match BUF* [[$inst getMaster] getName]]}
}

# Loads cut in halves across the longer side of their box, until each part holds at most size loads.
proc bisect {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set points [lmap load $loads { lassign [$load getAvgXY] - x y; list $x $y $load }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# ===========================================================================
# Leaf drivers beside their registers
# ===========================================================================
# The tree builder places the leaf buffers of a gated clock at the tips of an H-tree drawn over all of
# that clock's registers. Where the registers lie in a few clumps, a tip falls far from the clump it
# drives: in R10, 31 leaf buffers stood more than 15 um (up to 50 um) from the centre of their
# registers, all behind clock gates of the column decoder and the output stage, and their leaf wires on
# the low layers gave 16 clock pins up to 144 ps of slew at TT. A leaf buffer farther than
# clock_leaf_reach um from the centre of its loads moves to that centre, so that the long wire becomes
# the branch wire ahead of it, which the tree's stronger buffer drives on the clock layers.
set moved 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set loads [clock_loads $net]
    if {![llength $loads]} continue
    if {![llength [lmap load $loads { expr {[is_clock_buffer [$load getInst]] ? [continue] : $load} }]]} continue
    lassign [centre $loads] cx cy
    set inst [$driver getInst]
    lassign [$driver getAvgXY] - dx dy
    if {[microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] <= $clock_leaf_reach} continue
    $inst setLocation [expr {round($cx - [[$inst getMaster] getWidth] / 2)}] [expr {round($cy - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "leaf buffers moved to their registers: $moved"
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Long branches
# ===========================================================================
# The bank channels between the SRAM columns are long and narrow, and a tree net that feeds the leaf
# buffers of a channel fans out along its whole height. Routed, such a net came out longer than the
# tree builder estimated, and its far leaves were clocked up to 170 ps after the median register on
# extracted wires (run R09). A net whose loads are all clock buffers and reach farther than
# clock_branch_span from its driver drives them in groups, through one buffer at each group's centre.
set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
set split 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set loads [clock_loads $net]
    if {[llength $loads] <= $clock_branch_group} continue
    if {[llength [lmap load $loads { expr {[is_clock_buffer [$load getInst]] ? [continue] : $load} }]]} continue
    lassign [$driver getAvgXY] - dx dy
    set reach 0
    foreach load $loads {
        lassign [$load getAvgXY] - x y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    if {[microns $reach] <= $clock_branch_span} continue
    foreach group [bisect $loads $clock_branch_group] {
        insert_clock_buffer $branch_master $group {*}[centre $group] clkbranch
    }
    incr split
}
puts "clock nets split into groups: $split"
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# Each SRAM clock pin gets a buffer of its own beside the pin. Its input taps the tree above the SRAM's
# read-data registers, at the first net up their path that arrives sram_clock_advance ps plus
# sram_buffer_delay ahead of the register target. The second covers the buffer and the wire from the tap
# to it, which on R10 came to 60 to 90 ps; the balance below then brings the macro to exactly
# sram_clock_advance ahead of the target, inside the window that its input hold and its read-data hold
# leave (specification, clock plan). The pin sits at the top of the macro's pin edge, up to 84 um from
# the registers, so the buffer beside it keeps that wire off the tree.
proc free_running {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set input [single_input [$driver getInst]]
        if {![llength $input]} { return 0 }
        set net [$input getNet]
    }
    return 1
}

proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    set name "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

proc register_target {} {
    global clock_balance_quantile
    set all {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string match -nocase *inf* $arrival]} { lappend all $arrival }
    }
    set all [lsort -real $all]
    return [lindex $all [expr {int($clock_balance_quantile * ([llength $all] - 1))}]]
}

set tap_arrival [expr {[register_target] - $sram_clock_advance - $sram_buffer_delay}]
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach pair $sram_clock_pins {
    set iterm [lindex $pair 0]
    set macro [$iterm getInst]
    set sram [$macro getName]
    set wrapper [string range $sram 0 end-[string length .u_macro]]
    set taps {}
    foreach pin [get_pins $wrapper.rd_data*/CLK] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {[driver_arrival $net] > $tap_arrival} {
            set input [single_input [[$net getFirstOutput] getInst]]
            if {![llength $input]} break
            set net [$input getNet]
        }
        dict incr taps [$net getName]
    }
    if {![dict size $taps]} {
        puts "FAIL: no read-data registers found for $sram"
        exit 1
    }
    set tap [[block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $taps] 0]]
    if {![free_running $tap]} {
        puts "FAIL: the clock net [$tap getName] above the read-data registers of $sram is gated"
        exit 1
    }
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] - x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - [dbu $macro_halo] - [$sram_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + [dbu $macro_halo]}]
    }
    set y [expr {$y - [$sram_master getHeight] / 2}]
    set buffer [insert_clock_buffer $sram_master {} $x $y clksram]
    [$buffer findITerm A] connect $tap
    $iterm connect [[$buffer findITerm Y] getNet]
    puts [format "%s/clk through %s from %s, which arrives at %.1f ps" $sram [$buffer getName] [$tap getName] [driver_arrival $tap]]
}
foreach pair $sram_clock_pins {
    set old_net [lindex $pair 1]
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Leaf balance
# ===========================================================================
balance_leaves $clock_balance_rounds 1 clkdelay
