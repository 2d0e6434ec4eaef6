// ---------------------------------------------------------------------------
// block_writer.sv : row writes into the refill bank behind the drain
// ---------------------------------------------------------------------------
module block_writer (
    input  logic         clk,
    input  logic         reset,

    // Ingress
    input  logic         row_valid,
    input  logic [8:0]   row_index,
    input  logic [511:0] row_data,
    output logic [9:0]   write_limit,

    // Bank sequencer
    input  logic [1:0]   bank_free,
    output logic         fill_done,
    output logic         fill_bank,

    // Drain progress
    input  logic         drain_bank,
    input  logic         drain_reading,
    input  logic [9:0]   drain_rows_read,

    // Block memory
    output logic         write_valid,
    output logic         write_bank,
    output logic [8:0]   write_row,
    output logic [511:0] write_data
);

    assign write_valid = row_valid;
    assign write_bank  = fill_bank;
    assign write_row   = row_index;
    assign write_data  = row_data;

    // -----------------------------------------------------------------------
    // Fill order
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_done <= 1'b0;
            fill_bank <= 1'b0;
        end else begin
            fill_done <= row_valid & (row_index == 9'd509);
            if (fill_done) begin
                fill_bank <= ~fill_bank;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Rows the drain has released
    // -----------------------------------------------------------------------
    // The limit only grows while one bank fills, so the ingress may decide on
    // a value one cycle old.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_limit <= '0;
        end else if (!bank_free[fill_bank] || fill_done) begin
            write_limit <= '0;
        end else if (drain_reading && drain_bank == fill_bank) begin
            write_limit <= drain_rows_read;
        end else begin
            write_limit <= 10'd510;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset && row_valid) begin
            assert (10'(row_index) < write_limit)
            else $error("block_writer: row %0d written ahead of the drain", row_index);
        end
    end

endmodule
