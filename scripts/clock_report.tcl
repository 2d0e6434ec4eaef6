# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay, skew and SRAM clock offset
# ---------------------------------------------------------------------------
# Run from the project root: openroad -no_init -exit scripts/clock_report.tcl
# CLOCK_DB names the database (4_cts.odb by default), CLOCK_SPEF a parasitics file to read instead of
# the placement estimate ({corner} in its name stands for slow or fast), and CLOCK_REPORT the table.
source flow/scripts/util.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/4_cts.odb"}]
set report   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/clock_report.rpt"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set spef_files [lsort -unique [lmap corner {slow fast} { string map [list "{corner}" $corner] $spef }]]
foreach file [concat $database $orfs_vars [lsearch -all -inline -not $spef_files {}]] {
    if {![file readable $file]} {
        puts "CLOCK REPORT FAIL: $file is missing"
        exit 1
    }
}

# ===========================================================================
# Design, corners and parasitics
# ===========================================================================
open_stage $database

# The tree builder names its buffers clkbuf_*, and without them every arrival would be a placement guess.
set clock_buffers 0
foreach inst [[block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
if {$clock_buffers == 0} {
    puts "CLOCK REPORT FAIL: $database holds no clock tree buffers (clkbuf_*)"
    exit 1
}

set ::clock_tree_built 1
read_constraints func

if {$spef ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner [string map [list "{corner}" $corner] $spef] }
    set parasitics "SPEF $spef"
} else {
    # Clock nets get the flow's clock wire layers when the settings name them, as at the tree stage.
    if {[info exists clock_rc_layers]} { set_wire_rc -clock -layers $clock_rc_layers }
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ===========================================================================
# Arrivals
# ===========================================================================
# The rising arrival at a clock pin by clock, corner and side (late for setup, early for hold), in ps
# after the source edge.
proc pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {max min} name {late early} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            dict set found "$clock $corner $name" [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        }
        $paths finish
    }
    return $found
}

sta::worst_slack_cmd max
set macro_names [dict values [dict map {key inst} [find_macros] { $inst getName }]]
set flop_times {}
foreach pin [sta::all_registers -clock_pins] {
    if {[sta::get_full_name [$pin instance]] in $macro_names} continue
    dict for {key time} [pin_arrivals $pin] { dict lappend flop_times $key $time }
}
set sram_times {}
foreach name [lsort $macro_names] {
    set pin [sta::find_pin "$name/clk"]
    if {$pin eq "NULL" || $pin eq ""} {
        puts "CLOCK REPORT FAIL: $name has no clk pin"
        exit 1
    }
    dict for {key time} [pin_arrivals $pin] { dict set sram_times $key $name $time }
}

# ===========================================================================
# Table
# ===========================================================================
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set lines {}
lappend lines "Clock arrival at register and SRAM clock pins, $database, $parasitics, in ps"
lappend lines ""
lappend lines [format "%-8s %-6s %-5s %7s %8s %8s %8s %8s %6s %9s %9s" \
    clock corner side flops min mean max skew srams "sram mean" "offset"]
set faults {}
foreach clock {clk reg_clk} {
    foreach corner {slow fast} {
        foreach side {late early} {
            set key "$clock $corner $side"
            if {![dict exists $flop_times $key]} {
                lappend lines [format "%-8s %-6s %-5s %7d   no propagated arrival at any register" $clock $corner $side 0]
                lappend faults "$key: no propagated arrival at any register"
                continue
            }
            set times [dict get $flop_times $key]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set average [mean $times]
            set srams [expr {[dict exists $sram_times $key] ? [dict get $sram_times $key] : {}}]
            if {[dict size $srams]} {
                set sram_mean [mean [dict values $srams]]
                set offset [format "%+9.1f" [expr {$sram_mean - $average}]]
                set sram_mean [format "%9.1f" $sram_mean]
            } else {
                set sram_mean [format "%9s" -]
                set offset [format "%9s" -]
            }
            lappend lines [format "%-8s %-6s %-5s %7d %8.1f %8.1f %8.1f %8.1f %6d %s %s" $clock $corner $side \
                [llength $times] $low $average $high [expr {$high - $low}] [dict size $srams] $sram_mean $offset]
            set fault [register_skew_fault $clock $corner $side [expr {$high - $low}]]
            if {$fault ne ""} { lappend faults $fault }
        }
    }
}

# One line a macro, arrival and offset from the register mean, late then early.
lappend lines ""
lappend lines [format "%-40s %-6s %8s %8s %8s %8s" sram corner late offset early offset]
foreach corner {slow fast} {
    foreach name [lsort $macro_names] {
        set cells {}
        foreach side {late early} {
            set key "clk $corner $side"
            if {![dict exists $sram_times $key $name]} {
                lappend cells [format "%8s %8s" - -]
                lappend faults "$name: no $corner $side arrival"
                continue
            }
            set time [dict get $sram_times $key $name]
            lappend cells [format "%8.1f %+8.1f" $time [expr {$time - [mean [dict get $flop_times $key]]}]]
        }
        lappend lines [format "%-40s %-6s %s" $name $corner [join $cells " "]]
    }
}

# Each macro against its own registers: the read-data registers that capture its output, and the
# registers that launch its address, data and enables. The offset is the macro's arrival less their
# mean; the clock plan of the specification sets the window it must fall in.
lappend lines ""
lappend lines "SRAM offset against its own registers (late arrivals at slow), window $sram_window_low to $sram_window_high ps"
lappend lines [format "%-40s %8s %7s %9s %7s %9s %s" sram arrival capture offset launch offset window]
set key "clk slow late"
foreach name [lsort $macro_names] {
    set wrapper [string range $name 0 end-[string length .u_macro]]
    set capture {}
    foreach pin [get_pins $wrapper.rd_data*/CLK] {
        dict for {found time} [pin_arrivals $pin] { if {$found eq $key} { lappend capture $time } }
    }
    set launch {}
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $clock_pin]} continue
        dict for {found time} [pin_arrivals $clock_pin] { if {$found eq $key} { lappend launch $time } }
    }
    if {![llength $capture] || ![llength $launch] || ![dict exists $sram_times $key $name]} {
        lappend lines [format "%-40s   capture or launch registers not found" $name]
        lappend faults "$name: capture or launch registers not found"
        continue
    }
    set time [dict get $sram_times $key $name]
    set capture_offset [expr {$time - [mean $capture]}]
    set launch_offset  [expr {$time - [mean $launch]}]
    set fault [sram_window_fault $name $capture_offset $launch_offset]
    lappend lines [format "%-40s %8.1f %7d %+9.1f %7d %+9.1f %s" $name $time [llength $capture] $capture_offset \
        [llength $launch] $launch_offset [expr {$fault eq "" ? "inside" : "OUTSIDE"}]]
    if {$fault ne ""} { lappend faults $fault }
}

# Clock and hold buffers of the final database, by the prefix that the flow gives each kind.
set roles {
    clkroot      "root buffers at the clock pins"
    delaybuf     "root delay buffers of the tree builder"
    clkbuf       "tree and leaf buffers of the tree builder"
    clkbranch    "branch buffers"
    clkgate_     "clock gate tap buffers"
    clksram      "SRAM clock buffers"
    clkgatedelay "gate balance delay buffers"
    clkdelay     "leaf balance delay buffers, tree stage"
    clkroute     "leaf balance delay buffers, global route"
    hold         "hold buffers"
}
set counts [dict map {prefix text} $roles { string cat 0 }]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    foreach prefix [dict keys $roles] {
        if {[string match ${prefix}* $name]} { dict incr counts $prefix; break }
    }
}
lappend lines ""
lappend lines "Clock and hold buffers by kind"
dict for {prefix text} $roles {
    lappend lines [format "%-14s %7d  %s" $prefix [dict get $counts $prefix] $text]
}

set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
puts "written to $report"
if {[llength $faults]} {
    puts "CLOCK REPORT FAIL: [llength $faults] faults"
    foreach fault $faults { puts "  $fault" }
    exit 1
}
