// ---------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    // ======================================================================
    // Pattern
    // ======================================================================
    // Every flop must carry a full chain length of pattern, so the initial state is flushed and each
    // flop passes both values many times.
    localparam int unsigned TAIL = 64;

    function automatic int unsigned length_of(int unsigned chain);
        return LENGTHS[32*chain +: 32];
    endfunction

    function automatic int unsigned longest();
        int unsigned result = 0;
        for (int unsigned chain = 0; chain < CHAINS; chain++) begin
            if (length_of(chain) > result) result = length_of(chain);
        end
        return result;
    endfunction

    localparam int unsigned CYCLES = 2 * longest() + TAIL;

    // A hash of chain and cycle, so no two chains and no two offsets carry the same sequence.
    function automatic logic pattern_bit(int unsigned chain, int unsigned cycle);
        logic [31:0] value;
        value = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B3C6D;
        value = value ^ (value >> 12);
        return value[7];
    endfunction

    // ======================================================================
    // Design
    // ======================================================================
    logic        clk         = 1'b0;
    logic        reg_clk     = 1'b0;
    logic [15:0] scan_in     = '0;
    logic [15:0] scan_out;

    willet_fec dut (
        .clk               (clk),
        .rst_n             (1'b1),
        .in_data           (64'h0),
        .in_valid          (1'b0),
        .in_start          (1'b0),
        .in_ready          (),
        .out_data          (),
        .out_valid         (),
        .out_start         (),
        .out_uncorrectable (),
        .out_ready         (1'b0),
        .reg_clk           (reg_clk),
        .reg_rst_n         (1'b1),
        .reg_req           (1'b0),
        .reg_write         (1'b0),
        .reg_addr          (6'h0),
        .reg_wdata         (32'h0),
        .reg_ack           (),
        .reg_rdata         (),
        .scan_enable       (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ======================================================================
    // Shift
    // ======================================================================
    // Both clocks rise together at 5 ns in every 10 ns cycle. The output is sampled and the next bit
    // applied at the falling edge, away from any capture.
    logic [CYCLES:0] observed [CHAINS];
    logic [CYCLES:0] unknown  [CHAINS];

    initial begin
        for (int unsigned chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);
        for (int unsigned cycle = 1; cycle <= CYCLES; cycle++) begin
            #5 clk = 1'b1;
            reg_clk = 1'b1;
            #5 clk = 1'b0;
            reg_clk = 1'b0;
            for (int unsigned chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                unknown[chain][cycle]  = $isunknown(scan_out[chain]);
                scan_in[chain] = pattern_bit(chain, cycle);
            end
        end
        check();
    end

    // ======================================================================
    // Check
    // ======================================================================
    // After cycle c the output holds the bit applied before cycle c - length + 1, once per flop and
    // inverter inverted.
    function automatic logic expected_bit(int unsigned chain, int unsigned cycle, int unsigned length,
                                          logic inverted);
        return pattern_bit(chain, cycle - length) ^ inverted;
    endfunction

    // The shift and polarity that the output does follow over the last TAIL cycles, if any.
    function automatic string diagnose(int unsigned chain);
        for (int unsigned length = 0; length <= CYCLES - TAIL; length++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit match = 1'b1;
                for (int unsigned cycle = CYCLES - TAIL + 1; cycle <= CYCLES && match; cycle++) begin
                    if (unknown[chain][cycle] || observed[chain][cycle] !== expected_bit(chain, cycle, length, polarity[0]))
                        match = 1'b0;
                end
                if (match) return $sformatf("output follows a chain of %0d flops, %s", length,
                                            polarity ? "inverted" : "not inverted");
            end
        end
        return "output follows no shifted copy of the pattern";
    endfunction

    task automatic check();
        int unsigned failed = 0;
        for (int unsigned chain = 0; chain < CHAINS; chain++) begin
            int unsigned length     = length_of(chain);
            int unsigned mismatches = 0;
            int unsigned unknowns   = 0;
            int unsigned first      = 0;
            for (int unsigned cycle = length; cycle <= CYCLES; cycle++) begin
                if (unknown[chain][cycle]) begin
                    unknowns++;
                    if (first == 0) first = cycle;
                end else if (observed[chain][cycle] !== expected_bit(chain, cycle, length, INVERTED[chain])) begin
                    mismatches++;
                    if (first == 0) first = cycle;
                end
            end
            if (length == 0 || mismatches != 0 || unknowns != 0) begin
                failed++;
                $display("FAIL chain %2d: %0d flops, %0d of %0d bits wrong, %0d unknown, first at cycle %0d, %s",
                         chain, length, mismatches, CYCLES - length + 1, unknowns, first, diagnose(chain));
            end else begin
                $display("PASS chain %2d: %0d flops, %s, %0d bits out as shifted in", chain, length,
                         INVERTED[chain] ? "inverted" : "not inverted", CYCLES - length + 1);
            end
        end
        if (failed != 0) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        else $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
        $finish;
    endtask

endmodule
