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

# A clock buffer taken out of the tree: its loads move to its input net.
proc remove_clock_buffer {inst} {
    set input [[single_input $inst] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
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
# Root buffers at the clock pins
# ===========================================================================
# The tree builder puts its root at the centre of the registers, so the clk port net ran about 150 um
# from the pin, and the chip's own driver, not the block, set the first 65 ps of every arrival (run
# R17, Willet-FEC Integration, section 12.5). Each clock port drives one buffer beside its pin instead.
# Where the builder's long-wire repair has put repeaters on the port net (two on R28's placement, BUFx6f
# and BUFx12f in SLVT), the root buffer would only add a stage ahead of them, so they are taken out and
# the root buffer drives the builder's first buffers itself, as it did on the layouts of releases 1.1
# to 1.3.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set core [[block] getCoreArea]
foreach clock {clk reg_clk} {
    set port [[block] findBTerm $clock]
    set loads [clock_loads [$port getNet]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
    set buffer [insert_clock_buffer $root_master $loads $x $y clkroot]
    set net [[$buffer findITerm Y] getNet]
    set removed {}
    while {[llength [set loads [clock_loads $net]]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![is_clock_buffer $inst] || [string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} break
        lappend removed "[$inst getName] ([[$inst getMaster] getName])"
        remove_clock_buffer $inst
    }
    puts [format "%s: root buffer %s at (%.1f, %.1f) um drives %d loads; repeaters removed: %s" $clock [$buffer getName] \
        [microns $x] [microns $y] [llength [clock_loads $net]] [expr {[llength $removed] ? [join $removed ", "] : "none"}]]
}
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Clock arrivals by register
# ===========================================================================
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set input [single_input $inst]
        if {![llength $input]} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc driver_arrival {net} {
    return [get_property [get_pins [pin_name [$net getFirstOutput]]] arrival_max_rise]
}

# Register clock pins of clk with their arrival, clock gate and last net.
proc register_clock_pins {} {
    set found {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* $arrival]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend found [list $iterm $arrival [clock_gate_above $iterm]]
    }
    return $found
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ===========================================================================
# Tree builder's delay buffers that make the latest registers later
# ===========================================================================
# The tree builder balances the register tree of clk against its gated trees on its own delay model,
# with chains of delay buffers (delaybuf_*). The balance below raises every early leaf to the
# clock_balance_quantile of the register arrivals on the flow's estimate, so a builder chain that makes
# its registers later than the rest sets that quantile, and with it the insertion of every register.
# On R28's placement five of them ahead of the register tree put the 7,917 free-running registers
# 23 ps after the gated ones (quantile 484.4 against 461.2 ps), and the balance raised the whole clock
# to that. Each round removes the builder's delay buffer of clk whose removal lowers the quantile most,
# as predicted by shifting the arrivals below it by the buffer's own delay; it stops when no removal
# lowers it by clock_trim_gain ps. Registers that come out early are raised again by the balance
# below, at the cheapest place it finds.
proc trim_register_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string match -nocase *inf* $arrival]} continue
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        dict set pins [get_full_name $pin] $arrival
    }
    return $pins
}

# Register clock pins below an output net, through buffers and clock gates
proc clock_pins_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found {*}[clock_pins_below [[$inst findITerm GCLK] getNet]]
        } elseif {[llength [single_input $inst]] && [string match BUF* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[clock_pins_below [$output getNet]] }
            }
        } else {
            lappend found [pin_name $iterm]
        }
    }
    return $found
}

set trimmed {}
while 1 {
    set arrivals [trim_register_pins]
    set values [dict values $arrivals]
    set before [quantile $values $clock_balance_quantile]
    set best ""
    set best_gain 0
    foreach inst [[block] getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [single_input $inst]
        if {![llength $input] || [clock_source $input] ne "clk"} continue
        set delay [expr {[driver_arrival [[$inst findITerm Y] getNet]] - [driver_arrival [$input getNet]]}]
        set shifted $arrivals
        foreach pin [clock_pins_below [[$inst findITerm Y] getNet]] {
            if {[dict exists $shifted $pin]} { dict set shifted $pin [expr {[dict get $shifted $pin] - $delay}] }
        }
        set gain [expr {$before - [quantile [dict values $shifted] $clock_balance_quantile]}]
        if {$gain > $best_gain} {
            set best $inst
            set best_gain $gain
        }
    }
    if {$best eq "" || $best_gain < $clock_trim_gain} break
    lappend trimmed [$best getName]
    puts [format "builder delay buffer %s removed: quantile %.1f ps, %.1f ps lower predicted" [$best getName] $before $best_gain]
    remove_clock_buffer $best
    estimate_parasitics -placement
}
puts [format "builder delay buffers removed: %d, quantile now %.1f ps" [llength $trimmed] [quantile [dict values [trim_register_pins]] $clock_balance_quantile]]
report_clock_arrivals

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# Each SRAM clock pin gets a buffer of its own beside the pin. Its input taps the register tree above
# the SRAM's read-data registers, at the first net up their path that arrives sram_clock_advance ps plus
# sram_buffer_delay ahead of the register target. The second covers the buffer and the wire from the tap
# to it, which on R10 came to 60 to 90 ps; the leaf balance below then brings the macro to exactly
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

detailed_placement
estimate_parasitics -placement
set free {}
foreach entry [register_clock_pins] {
    lassign $entry iterm arrival gate
    if {$gate eq ""} { lappend free $arrival }
}
set target [quantile $free $clock_balance_quantile]
set tap_arrival [expr {$target - $sram_clock_advance - $sram_buffer_delay}]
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
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Gate balance
# ===========================================================================
# A gated subtree that is early as a whole gets its delay buffers once, ahead of its clock gate,
# rather than on each of its leaves.
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set gated {}
set all {}
foreach entry [register_clock_pins] {
    lassign $entry iterm arrival gate
    lappend all $arrival
    if {$gate ne ""} { dict lappend gated [$gate getName] $arrival }
}
set target [quantile $all $clock_balance_quantile]
set added 0
dict for {name arrivals} $gated {
    set gate [[block] findInst $name]
    set input [$gate findITerm CLK]
    if {[clock_source $input] ne "clk"} continue
    set count [expr {int(($target - [mean $arrivals]) / $clock_delay_step)}]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_clock_buffer $delay_master [list $input] $x $y clkgatedelay]
        set input [$buffer findITerm A]
        incr added
    }
}
puts [format "gate balance: target %.1f ps, %d delay buffers" $target $added]
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# ===========================================================================
# Leaf balance
# ===========================================================================
balance_leaves $clock_balance_rounds 1 clkdelay
