# ---------------------------------------------------------------------------
# pin_order.tcl : port order along the south and west edges
# ---------------------------------------------------------------------------
proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc interleaved {first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "in_data\[$bit\]" "out_data\[$bit\]" }
    return $bits
}

# ===========================================================================
# Order
# ===========================================================================
# South edge, west to east: the two data buses bit by bit, with the clock, reset and stream
# controls between bits 31 and 32.
set south_pins [concat [interleaved 0 31] \
    {clk rst_n in_valid in_start in_ready out_valid out_start out_uncorrectable out_ready} \
    [interleaved 32 63]]

# West edge, south to north: register port, then test.
set west_pins [concat {reg_clk reg_rst_n reg_req reg_write} [bus reg_addr 0 5] [bus reg_wdata 0 31] \
    {reg_ack} [bus reg_rdata 0 31] {scan_enable} [bus scan_in 0 15] [bus scan_out 0 15]]
