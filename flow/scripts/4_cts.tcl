# ---------------------------------------------------------------------------
# 4_cts.tcl : clock trees, SRAM clock pins and timing repair
# ---------------------------------------------------------------------------
source flow/scripts/util.tcl
open_stage $build_dir/3_place.odb
read_constraints flow
set start [clock seconds]

# ===========================================================================
# SRAM clock pins off the tree
# ===========================================================================
# The tree builder would put the ten SRAMs on a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off and hung on the register tree after it is built.
set sram_clock_pins {}
dict for {key inst} [find_macros] {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ===========================================================================
# Tree
# ===========================================================================
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
puts "tree: [expr {[clock seconds] - $start}] s"

# ===========================================================================
# SRAM clock pins on the register tree
# ===========================================================================
# Each SRAM clock pin joins the output net of a tree buffer near it whose arrival, with the wire to the
# pin, comes sram_clock_advance ps before the registers' mean. The SRAM is then clocked early enough that
# its 50 ps input hold needs no buffer chains.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_clock]} { lappend register_arrivals [get_property $pin arrival_max_rise] }
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $sram_clock_advance}]
puts [format "SRAM clock target arrival %.1f ps" $target]

# Only buffers of the free-running tree qualify: a buffer behind a clock gate would stop the SRAM with it.
proc free_running {inst} {
    while 1 {
        set net [[single_input $inst] getNet]
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![llength [single_input $inst]]} { return 0 }
    }
}

set drivers {}
foreach inst [[block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![free_running $inst]} continue
    lassign [$inst getLocation] x y
    lappend drivers [list $inst $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}

# Each SRAM gets a buffer of its own beside its clock pin, so that the tree net it joins carries only
# that buffer's input. The driver is chosen from the predicted arrival, then chosen again once with the
# measured error of the first choice taken off the target.
proc choose_driver {drivers x y target} {
    global sram_clock_reach sram_wire_delay sram_buffer_delay
    set best ""
    foreach driver $drivers {
        lassign $driver inst bx by arrival
        set distance [microns [expr {abs($bx - $x) + abs($by - $y)}]]
        if {$distance > $sram_clock_reach} continue
        set predicted [expr {$arrival + $sram_wire_delay * $distance + $sram_buffer_delay}]
        set error [expr {abs($predicted - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best [list $inst $predicted $distance]
            set best_error $error
        }
    }
    return $best
}

set master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
foreach pair $sram_clock_pins {
    lassign $pair iterm old_net
    set sram [[$iterm getInst] getName]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - [dbu $macro_halo] - [$master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + [dbu $macro_halo]}]
    }
    set buffer [odb::dbInst_create [block] $master sram_clkbuf_[incr sram_count]]
    $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] sram_clknet_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    dict set sram_buffers $sram [list $buffer $x $y]
}
detailed_placement

# Each round aims at the target less the error measured for that SRAM in the round before, and the
# driver that came nearest over all rounds is kept.
set corrections {}
set kept {}
for {set round 1} {$round <= $sram_clock_rounds} {incr round} {
    set choices {}
    dict for {sram place} $sram_buffers {
        lassign $place buffer x y
        set aim $target
        if {[dict exists $corrections $sram]} { set aim [expr {$target - [dict get $corrections $sram]}] }
        set choice [choose_driver $drivers $x $y $aim]
        if {$choice eq ""} {
            puts "FAIL: no tree buffer within $sram_clock_reach um of $sram"
            exit 1
        }
        dict set choices $sram $choice
    }
    dict for {sram choice} [expr {$round < $sram_clock_rounds ? $choices : $kept}] {
        set input [[lindex [dict get $sram_buffers $sram] 0] findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [[[lindex $choice 0] findITerm Y] getNet]
    }
    estimate_parasitics -placement
    report_wns
    if {$round == $sram_clock_rounds} break
    dict for {sram choice} $choices {
        lassign $choice driver predicted distance
        set measured [get_property [get_pins $sram/clk] arrival_max_rise]
        dict set corrections $sram [expr {$measured - $predicted}]
        set miss [expr {abs($measured - $target)}]
        if {![dict exists $kept $sram] || $miss < [lindex [dict get $kept $sram] 3]} {
            dict set kept $sram [list $driver $predicted $distance $miss]
        }
        puts [format "round %d: %s/clk from %s (%.1f um), predicted %.1f ps, measured %.1f ps, %.1f ps from the target" \
            $round $sram [$driver getName] $distance $predicted $measured [expr {$measured - $target}]]
    }
}
dict for {sram choice} $kept {
    puts [format "kept: %s/clk from %s, %.1f ps from the target" $sram [[lindex $choice 0] getName] [lindex $choice 3]]
}

foreach pair $sram_clock_pins {
    set old_net [lindex $pair 1]
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

# ===========================================================================
# Timing repair on the built tree
# ===========================================================================
# The port budgets follow the tree through at_mean_arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_arrivals

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
puts "repair: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_arrivals
report_stage_timing cts
report_cell_share

save_stage 4_cts
