# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode, both clocks at 100 MHz
# ---------------------------------------------------------------------------
set clk_period     10000
set reg_clk_period 10000

# Mode
# Scan shift holds scan_enable high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_enable]

source flow/constraints/common.sdc

# Scan ports
set_input_delay  {*}$core_arrival     -max 4000 $core_scan_in
set_input_delay  {*}$core_arrival     -min 0    $core_scan_in
set_output_delay {*}$core_arrival     -max 4000 $core_scan_out
set_output_delay {*}$core_arrival     -min 0    $core_scan_out
set_input_delay  {*}$register_arrival -max 4000 $register_scan_in
set_input_delay  {*}$register_arrival -min 0    $register_scan_in
set_output_delay {*}$register_arrival -max 4000 $register_scan_out
set_output_delay {*}$register_arrival -min 0    $register_scan_out
