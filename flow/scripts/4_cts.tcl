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

# Each SRAM clock pin is driven by a short chain of its own: a launch buffer beside the chosen tree
# buffer, so that the tree buffer carries only one buffer input more; a local buffer beside the SRAM's
# clock pin, which drives the pin's 25 fF over a short wire; and between them a repeater for every
# sram_clock_segment um of the distance beyond the first segment. The long wires then carry only
# buffer inputs. The driver is chosen by the predicted arrival at the pin: the driver's arrival, the
# chain's buffer delays and a wire delay per micron. Each round measures the arrival and adds the
# measured error, spread over the distance, to that SRAM's wire delay for the next choice, so that the
# correction carries over to a driver at another distance. A late arrival counts twice as much as an
# early one, because it takes from the SRAM's input hold.
proc chain_length {distance} {
    global sram_clock_segment
    return [expr {2 + max(0, int(ceil($distance / $sram_clock_segment)) - 1)}]
}

proc predicted_arrival {driver x y per_um} {
    global sram_buffer_delay
    lassign $driver inst bx by arrival
    set distance [microns [expr {abs($bx - $x) + abs($by - $y)}]]
    set predicted [expr {$arrival + [chain_length $distance] * $sram_buffer_delay + $per_um * $distance}]
    return [list $predicted $distance]
}

proc choose_driver {drivers x y target per_um} {
    global sram_clock_reach
    set best ""
    foreach driver $drivers {
        lassign [predicted_arrival $driver $x $y $per_um] predicted distance
        if {$distance > $sram_clock_reach} continue
        set error [expr {$predicted - $target}]
        set cost [expr {$error > 0 ? 2 * $error : -$error}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list [lindex $driver 0] $predicted $distance]
            set best_cost $cost
        }
    }
    return $best
}

set master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_places {}
foreach pair $sram_clock_pins {
    lassign $pair iterm old_net
    set sram [[$iterm getInst] getName]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set local_x [expr {[$box xMin] - [dbu $macro_halo] - [$master getWidth]}]
    } else {
        set local_x [expr {[$box xMax] + [dbu $macro_halo]}]
    }
    dict set sram_places $sram [list $iterm $x $y $local_x [expr {$y - [$master getHeight] / 2}]]
}

# Replaces each SRAM's chain by one from the chosen driver, and legalizes the new buffers.
set sram_chains {}
proc build_chains {choices} {
    global sram_places sram_chains master
    dict for {sram choice} $choices {
        lassign [dict get $sram_places $sram] iterm x y local_x local_y
        if {[dict exists $sram_chains $sram]} {
            lassign [dict get $sram_chains $sram] insts nets
            foreach inst $insts { odb::dbInst_destroy $inst }
            foreach net $nets { odb::dbNet_destroy $net }
        }
        set driver [lindex $choice 0]
        set count [chain_length [lindex $choice 2]]
        lassign [$driver getLocation] launch_x launch_y
        set launch_x [expr {$launch_x + [[$driver getMaster] getWidth]}]
        set input_net [[$driver findITerm Y] getNet]
        set insts {}
        set nets {}
        for {set i 0} {$i < $count} {incr i} {
            set fraction [expr {double($i) / ($count - 1)}]
            set buffer [odb::dbInst_create [block] $master sram_clkbuf_[incr ::sram_buffer_count]]
            $buffer setLocation [expr {round($launch_x + $fraction * ($local_x - $launch_x))}] \
                [expr {round($launch_y + $fraction * ($local_y - $launch_y))}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $input_net
            set input_net [odb::dbNet_create [block] sram_clknet_$::sram_buffer_count]
            $input_net setSigType CLOCK
            [$buffer findITerm Y] connect $input_net
            lappend insts $buffer
            lappend nets $input_net
        }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $input_net
        dict set sram_chains $sram [list $insts $nets]
    }
    detailed_placement
}

set wire_delay {}
dict for {sram place} $sram_places { dict set wire_delay $sram $sram_wire_delay }
set kept {}
for {set round 1} {$round <= $sram_clock_rounds} {incr round} {
    set choices {}
    dict for {sram place} $sram_places {
        lassign $place iterm x y
        set choice [choose_driver $drivers $x $y $target [dict get $wire_delay $sram]]
        if {$choice eq ""} {
            puts "FAIL: no tree buffer within $sram_clock_reach um of $sram"
            exit 1
        }
        dict set choices $sram $choice
    }
    build_chains [expr {$round < $sram_clock_rounds ? $choices : [dict map {sram choice} $kept {lrange $choice 0 2}]}]
    estimate_parasitics -placement
    report_wns
    if {$round == $sram_clock_rounds} break
    dict for {sram choice} $choices {
        lassign $choice driver predicted distance
        set measured [get_property [get_pins $sram/clk] arrival_max_rise]
        set error [expr {$measured - $predicted}]
        if {$distance > 1.0} {
            dict set wire_delay $sram [expr {max(0.0, [dict get $wire_delay $sram] + $error / $distance)}]
        }
        set miss [expr {$measured - $target}]
        set cost [expr {$miss > 0 ? 2 * $miss : -$miss}]
        if {![dict exists $kept $sram] || $cost < [lindex [dict get $kept $sram] 4]} {
            dict set kept $sram [list $driver $predicted $distance $miss $cost]
        }
        puts [format "round %d: %s/clk from %s (%.1f um, %d buffers), predicted %.1f ps, measured %.1f ps, %+.1f ps from the target" \
            $round $sram [$driver getName] $distance [chain_length $distance] $predicted $measured $miss]
    }
}
dict for {sram choice} $kept {
    puts [format "kept: %s/clk from %s (%.1f um, %d buffers), %+.1f ps from the target" $sram \
        [[lindex $choice 0] getName] [lindex $choice 2] [chain_length [lindex $choice 2]] [lindex $choice 3]]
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
