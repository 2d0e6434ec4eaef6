# ---------------------------------------------------------------------------
# common.sdc : clocks, port budgets and crossings of both modes
# ---------------------------------------------------------------------------
# Times in ps, loads in fF. The mode file sets clk_period and reg_clk_period and its case analysis first.

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram macros come with a typical view only, so their own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ===========================================================================
# Port budgets
# ===========================================================================
source /opt/signoff/sdc.tcl
set core_arrival     [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# Stream in
set stream_in_ports [get_ports {in_data[*] in_valid in_start}]
set_input_delay  {*}$core_arrival -max 445 $stream_in_ports
set_input_delay  {*}$core_arrival -min 0   $stream_in_ports
set_output_delay {*}$core_arrival -max 445 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports in_ready]

# Stream out
set stream_out_ports [get_ports {out_data[*] out_valid out_start out_uncorrectable}]
set_output_delay {*}$core_arrival -max 500 $stream_out_ports
set_output_delay {*}$core_arrival -min 0   $stream_out_ports
set_input_delay  {*}$core_arrival -max 500 [get_ports out_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports out_ready]

# Register port
set register_in_ports  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out_ports [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_arrival -max 4500 $register_in_ports
set_input_delay  {*}$register_arrival -min 0    $register_in_ports
set_output_delay {*}$register_arrival -max 4500 $register_out_ports
set_output_delay {*}$register_arrival -min 0    $register_out_ports

# Scan ports
# Chain 15 holds the reg_clk flops and chains 0 to 14 the clk flops, as the scan script stitches them.
# The mode files give their budgets.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in  [get_ports {scan_in[15]}]
set register_scan_out [get_ports {scan_out[15]}]

# ===========================================================================
# Resets
# ===========================================================================
# rst_n and reg_rst_n are asynchronous at the pins and each enters a two-flop synchronizer of its own
# domain, so each is bounded by one period of that clock and has no hold check. The zero input delay
# only starts the bounded path at the pin.
set_input_delay 0 {*}$core_arrival [get_ports rst_n]
set_input_delay 0 {*}$register_arrival [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ===========================================================================
# Register port crossing
# ===========================================================================
set request_sources [get_cells {u_register_port.request_level* u_register_port.held_write* u_register_port.held_address*
                                u_register_port.held_data*}]
set request_ends    [get_pins {u_register_port.u_request_sync.sync_stage1*/D u_register_port.access_write$*/D
                               u_register_port.access_write_data*/D u_register_port.access_address*/D}]
set answer_sources  [get_cells {u_register_port.acknowledge_level* u_register_port.core_rdata*}]
set answer_ends     [get_pins {u_register_port.u_acknowledge_sync.sync_stage1*/D u_register_port.reg_rdata*/D}]
foreach {name objects count} [list request_sources $request_sources 40 request_ends $request_ends 40 \
                                  answer_sources $answer_sources 33 answer_ends $answer_ends 33] {
    if {[llength $objects] != $count} { error "register port crossing: $name matches [llength $objects] objects, not $count" }
}

# The request and acknowledge levels cross through two-flop synchronizers. The held write flag, address
# and data are loaded in reg_clk as the request rises and stay stable while the request level is high,
# and the core copies them two clk edges after its synchronizer sees that level at the earliest. The
# core's read data is loaded with the acknowledge level and stays stable while it is high, and reg_rdata
# copies it once the synchronized acknowledge rises. The four-phase protocol proves both, so these paths
# need only a bound of one clk period and no hold check. The exceptions run from the source registers
# to the destination data pins alone, so scan_enable keeps its checks into the reg_clk flops and clock
# gates in shift.
set_max_delay $clk_period -ignore_clock_latency -from $request_sources -to $request_ends
set_max_delay $clk_period -ignore_clock_latency -from $answer_sources  -to $answer_ends
set_false_path -hold -from $request_sources -to $request_ends
set_false_path -hold -from $answer_sources  -to $answer_ends
