// ---------------------------------------------------------------------------
// row_decoder.sv : (512,502) extended Hamming row decoder, three stages
// ---------------------------------------------------------------------------
module row_decoder
    import willet_pkg::*;
(
    input  logic         clk,
    input  logic         reset,

    input  logic         row_valid,
    input  logic         correct_enable,
    input  logic [511:0] row_in,

    output logic         syndrome_nonzero,
    output logic         corrected,
    output logic [511:0] row_out
);

    // -----------------------------------------------------------------------
    // Parity-check columns
    // -----------------------------------------------------------------------
    localparam int CHUNKS      = 8;
    localparam int CHUNK_WIDTH = 64;

    // Column c checks against {1, alpha^(510 - c)}, and column 511 against {1, 0}.
    function automatic logic [5119:0] build_row_checks();
        logic [5119:0] table_bits;
        logic [8:0]    power;
        power = 9'h001;
        table_bits[511*10 +: 10] = 10'h200;
        for (int c = 510; c >= 0; c--) begin
            table_bits[c*10 +: 10] = {1'b1, power};
            power = gf9_times_alpha(power);
        end
        return table_bits;
    endfunction

    localparam logic [5119:0] ROW_CHECKS = build_row_checks();

    function automatic logic [CHUNK_WIDTH-1:0] chunk_mask(input int chunk, input int bit_index);
        logic [CHUNK_WIDTH-1:0] mask;
        for (int c = 0; c < CHUNK_WIDTH; c++) begin
            mask[c] = ROW_CHECKS[(chunk * CHUNK_WIDTH + c) * 10 + bit_index];
        end
        return mask;
    endfunction

    // -----------------------------------------------------------------------
    // Stage 1: partial syndromes over 64 columns
    // -----------------------------------------------------------------------
    logic [9:0]   partial [CHUNKS];
    logic [511:0] row_stage1;
    logic         correct_stage1;

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : gen_partial
        for (genvar b = 0; b < 10; b++) begin : gen_bit
            localparam logic [CHUNK_WIDTH-1:0] MASK = chunk_mask(chunk, b);
            always_ff @(posedge clk) begin
                partial[chunk][b] <= ^(row_in[chunk*CHUNK_WIDTH +: CHUNK_WIDTH] & MASK);
            end
        end
    end

    always_ff @(posedge clk) begin
        row_stage1 <= row_in;
        if (reset) begin
            correct_stage1 <= 1'b0;
        end else begin
            correct_stage1 <= row_valid & correct_enable;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: syndrome and position predecode
    // -----------------------------------------------------------------------
    logic [9:0]   syndrome;
    logic         single_error;
    logic [7:0]   line_low;
    logic [7:0]   line_middle;
    logic [7:0]   line_high;
    logic [511:0] row_stage2;

    always_comb begin
        syndrome = '0;
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
            syndrome = syndrome ^ partial[chunk];
        end
        single_error = correct_stage1 & syndrome[9];
    end

    // The position is not decoded to a column number. Every 9-bit value is the
    // check column of exactly one position, so three one-hot fields select it.
    always_ff @(posedge clk) begin
        row_stage2 <= row_stage1;
        for (int v = 0; v < 8; v++) begin
            line_low[v]    <= single_error & (syndrome[2:0] == 3'(v));
            line_middle[v] <= syndrome[5:3] == 3'(v);
            line_high[v]   <= syndrome[8:6] == 3'(v);
        end
        if (reset) begin
            syndrome_nonzero <= 1'b0;
            corrected        <= 1'b0;
        end else begin
            syndrome_nonzero <= |syndrome;
            corrected        <= single_error;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 3: flip
    // -----------------------------------------------------------------------
    logic [511:0] flip;

    for (genvar c = 0; c < 512; c++) begin : gen_flip
        localparam logic [9:0] CHECK = ROW_CHECKS[c*10 +: 10];
        assign flip[c] = line_low[CHECK[2:0]] & line_middle[CHECK[5:3]] & line_high[CHECK[8:6]];
    end

    always_ff @(posedge clk) begin
        row_out <= row_stage2 ^ flip;
    end

endmodule
