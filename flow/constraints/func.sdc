# ---------------------------------------------------------------------------
# func.sdc : functional mode, 900 MHz core
# ---------------------------------------------------------------------------
set clk_period     1111
set reg_clk_period 10000

# Mode
# Scan shift is off in functional mode, so every scan flop takes its D input. The flow's own constraints
# (flow.sdc) leave scan_enable free, so that repair also sees the shift paths' hold.
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_enable]
}

source flow/constraints/common.sdc

# Scan ports
set_input_delay  {*}$core_arrival     -max 500  $core_scan_in
set_input_delay  {*}$core_arrival     -min 0    $core_scan_in
set_output_delay {*}$core_arrival     -max 500  $core_scan_out
set_output_delay {*}$core_arrival     -min 0    $core_scan_out
set_input_delay  {*}$register_arrival -max 4500 $register_scan_in
set_input_delay  {*}$register_arrival -min 0    $register_scan_in
set_output_delay {*}$register_arrival -max 4500 $register_scan_out
set_output_delay {*}$register_arrival -min 0    $register_scan_out
