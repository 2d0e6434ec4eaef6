# ---------------------------------------------------------------------------
# scan_shift_netlist.tcl : scan chain table and netlist for simulation
# ---------------------------------------------------------------------------
# Run from the project root by scripts/scan_shift.sh. SCAN_DB is read, SCAN_OUT receives chains.svh,
# chains.txt and netlist.v, and SCAN_CUT, if set, names a chain whose middle flop loses its SI net.
source flow/scripts/util.tcl

set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_OUT)
if {![file readable $database]} {
    puts "FAIL: $database is missing"
    exit 1
}
read_db $database

# ===========================================================================
# Tracing
# ===========================================================================
# The scan flop or input port behind a net, through buffers and inverters, and the inversions on the way.
proc scan_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return [list flop $inst $inversions] }
        set input [single_input $inst]
        if {![llength $input]} break
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set net [$input getNet]
    }
    return [list none {} $inversions]
}

proc scan_flops {} {
    return [lmap inst [[block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set inst
    }]
}

# Each chain walked back from scan_out. A chain that stops short is walked forward from scan_in as
# well, so that its planned length is still known.
proc trace_chains {} {
    global scan_chains
    set predecessor {}
    set successor {}
    foreach flop [scan_flops] {
        set source [scan_source [[$flop findITerm SI] getNet]]
        dict set predecessor $flop $source
        if {[lindex $source 0] eq "flop"} { dict set successor [lindex $source 1] $flop }
    }

    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set scan_out [[block] findBTerm "scan_out\[$chain\]"]
        lassign [scan_source [$scan_out getNet]] kind item inversions
        set flops {}
        set seen {}
        while {$kind eq "flop" && ![dict exists $seen $item]} {
            lappend flops $item
            dict set seen $item 1
            lassign [dict get $predecessor $item] kind item more
            incr inversions [expr {$more + 1}]
        }
        set flops [lreverse $flops]
        set fault ""
        if {$kind ne "port" || $item ne "scan_in\[$chain\]"} {
            set stop [expr {$kind eq "flop" ? "a loop at [$item getName]" : $kind eq "port" ? "port $item" : "an undriven net"}]
            set fault "walking back from scan_out\[$chain\] meets $stop after [llength $flops] flops"
            set head {}
            foreach flop [dict keys $predecessor] {
                if {[lrange [dict get $predecessor $flop] 0 1] eq [list port "scan_in\[$chain\]"]} { set head $flop }
            }
            set front {}
            while {$head ne "" && ![dict exists $seen $head]} {
                lappend front $head
                dict set seen $head 1
                incr inversions [expr {[lindex [dict get $predecessor $head] 2] + 1}]
                set head [expr {[dict exists $successor $head] ? [dict get $successor $head] : ""}]
            }
            set flops [concat $front $flops]
        }
        dict set chains $chain [dict create flops $flops inversions $inversions fault $fault]
    }
    return $chains
}

# ===========================================================================
# Planted cut
# ===========================================================================
set chains [trace_chains]
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
    set flops [dict get $chains $::env(SCAN_CUT) flops]
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    [$victim findITerm SI] disconnect
    puts "planted cut: SI of [$victim getName] (flop [expr {[llength $flops] / 2 + 1}] of chain $::env(SCAN_CUT)) disconnected"
    set chains [trace_chains]
}

# ===========================================================================
# Chain table
# ===========================================================================
set on_chains 0
set lengths {}
set polarities {}
set table [open $out_dir/chains.txt w]
puts $table [format "%-5s %6s %9s  %-40s %s" chain flops inversions first last]
dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    set inversions [dict get $entry inversions]
    incr on_chains [llength $flops]
    lappend lengths [format "32'd%d" [llength $flops]]
    lappend polarities [expr {$inversions % 2}]
    puts $table [format "%-5d %6d %9d  %-40s %s" $chain [llength $flops] $inversions \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {[dict get $entry fault] ne ""} { puts "FAIL: chain $chain is broken: [dict get $entry fault]" }
}
close $table

set total [llength [scan_flops]]
puts "scan flops: $total, on chains: $on_chains"
if {$on_chains != $total} { puts "FAIL: [expr {$total - $on_chains}] scan flops are on no chain" }

# Chains 0 to 14 split the clk flops evenly and chain 15 holds the reg_clk flops.
set core_lengths {}
dict for {chain entry} $chains {
    set domain [expr {$chain == $register_chain ? "reg_clk" : "clk"}]
    if {$chain != $register_chain} { lappend core_lengths [llength [dict get $entry flops]] }
    set strangers 0
    foreach flop [dict get $entry flops] {
        if {[clock_source [$flop findITerm CLK]] ne $domain} { incr strangers }
    }
    if {$strangers} { puts "FAIL: chain $chain holds $strangers flops not clocked by $domain" }
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    puts "FAIL: clk chains range from [lindex $core_lengths 0] to [lindex $core_lengths end] flops, not an even split"
}

# Chain 0 goes in the lowest bits.
set header [open $out_dir/chains.svh w]
puts $header "// Generated by scripts/scan_shift_netlist.tcl from $database"
puts $header "localparam int unsigned CHAINS = $scan_chains;"
puts $header "localparam logic \[32*CHAINS-1:0\] LENGTHS = {[join [lreverse $lengths] {, }]};"
puts $header "localparam logic \[CHAINS-1:0\] INVERTED = [llength $polarities]'b[join [lreverse $polarities] {}];"
close $header

# ===========================================================================
# Netlist
# ===========================================================================
# The scan stitch names each enable buffer after the net it drives, which Verilog forbids in one module,
# so such instances are renamed in this copy only.
set clashes 0
foreach inst [[block] getInsts] {
    if {[[block] findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr clashes
    }
}
puts "instances renamed away from a net of the same name: $clashes"

write_verilog $out_dir/netlist.v
puts "netlist written to $out_dir/netlist.v"
