# ---------------------------------------------------------------------------
# flow_checks.tcl : planted figures for the flow's own limit checks
# ---------------------------------------------------------------------------
# Run from the project root by make checks-selftest, one case a session: CHECK_CASE names the case and
# CHECK_PLATFORM the ASAP7 platform folder. share_at_limit, clock_within and shift_timed hold every
# figure within its limit and pass. Each other case puts one figure past its limit and must fail.
source flow/scripts/util.tcl
set case $::env(CHECK_CASE)
set platform $::env(CHECK_PLATFORM)

# ===========================================================================
# Clock report limits
# ===========================================================================
# Register skews and SRAM offsets in ps, as the clock report measures them.
if {$case in {clock_within skew_over sram_outside}} {
    set skews {
        {clk     slow late  100.0}
        {clk     slow early 100.0}
        {clk     fast late  55.3}
        {reg_clk slow late  12.5}
    }
    set offsets {
        {bank0_ram0 -170.0 -96.4}
        {delay_ram0 -41.5  -24.0}
    }
    if {$case eq "skew_over"}    { lset skews 1 3 100.1 }
    if {$case eq "sram_outside"} { lset offsets 1 2 -23.9 }

    set faults {}
    foreach skew $skews {
        set fault [register_skew_fault {*}$skew]
        if {$fault ne ""} { lappend faults $fault }
    }
    foreach offset $offsets {
        set fault [sram_window_fault {*}$offset]
        if {$fault ne ""} { lappend faults $fault }
    }
    foreach fault $faults { puts "CLOCK REPORT FAIL: $fault" }
    exit [expr {[llength $faults] > 0}]
}

# ===========================================================================
# Block
# ===========================================================================
# 25 logic cells: a chain of 23 inverters into a flop, and a buffer to the output. share_at_limit makes
# 8 inverters SLVT (32.0%), share_over 9 (36.0%).
set slvt [expr {$case eq "share_over" ? 9 : 8}]
set netlist [open $build_dir/cases.v w]
puts $netlist "module cases (clk, in_a, out_y);"
puts $netlist "  input clk, in_a;"
puts $netlist "  output out_y;"
puts $netlist "  wire q;"
set previous in_a
for {set index 0} {$index < 23} {incr index} {
    set flavour [expr {$index < $slvt ? "SL" : "R"}]
    puts $netlist "  wire chain_$index;"
    puts $netlist "  INVx1_ASAP7_75t_$flavour u_inverter_$index (.A($previous), .Y(chain_$index));"
    set previous chain_$index
}
puts $netlist "  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D($previous), .QN(q));"
puts $netlist "  BUFx2_ASAP7_75t_R u_out_y (.A(q), .Y(out_y));"
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach library {INVBUF_RVT_SS_nldm_220122.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
}
read_verilog $build_dir/cases.v
link_design cases
initialize_floorplan -site asap7sc7p5t -die_area {0 0 12.96 12.96} -core_area {2.16 2.16 10.8 10.8}

# ===========================================================================
# SLVT share
# ===========================================================================
if {$case in {share_at_limit share_over}} {
    report_cell_share
    exit
}

# ===========================================================================
# Shift constraint check
# ===========================================================================
# shift_unconstrained leaves out_y without an output delay.
if {$case in {shift_timed shift_unconstrained}} {
    create_clock -name clk -period 10000 [get_ports clk]
    set_input_delay 4000 -clock clk [get_ports in_a]
    if {$case eq "shift_timed"} { set_output_delay 4000 -clock clk [get_ports out_y] }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set setup_check [utl::redirectStringEnd]
    puts -nonewline $setup_check
    check_setup_listing shift $setup_check $build_dir/${case}.faults
    exit
}

puts "FAIL: no case named $case"
exit 1
