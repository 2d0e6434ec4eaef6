// ---------------------------------------------------------------------------
// column_decoder.sv : column syndrome accumulators, snapshot and compare
// ---------------------------------------------------------------------------
module column_decoder #(
    parameter int COLUMN_ACCUMULATORS = 256
) (
    input  logic                           clk,
    input  logic                           reset,
    input  logic                           test_enable,

    // Compare against the snapshot
    input  logic                           compare_valid,
    input  logic [9:0]                     compare_check,
    output logic [COLUMN_ACCUMULATORS-1:0] match,

    // Match history of one pass
    input  logic                           history_valid,
    input  logic                           history_first,
    output logic [COLUMN_ACCUMULATORS-1:0] slot_failed,

    // Accumulate the written-back row
    input  logic                           accumulate_valid,
    input  logic                           accumulate_first,
    input  logic                           accumulate_last,
    input  logic [COLUMN_ACCUMULATORS-1:0] accumulate_bits,

    input  logic                           snapshot_load
);

    localparam int SLOTS = COLUMN_ACCUMULATORS;

    logic [9:0]       accumulator [SLOTS];
    logic [9:0]       snapshot    [SLOTS];
    logic [SLOTS-1:0] any_match;

    logic compare_clk;
    logic history_clk;
    logic accumulate_clk;
    logic snapshot_clk;

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------
    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (compare_clk)
    );

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (history_valid),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (history_clk)
    );

    clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_valid),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (accumulate_clk)
    );

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_load),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (snapshot_clk)
    );

    // -----------------------------------------------------------------------
    // Compare
    // -----------------------------------------------------------------------
    always_ff @(posedge compare_clk) begin
        for (int k = 0; k < SLOTS; k++) begin
            match[k] <= snapshot[k] == compare_check;
        end
    end

    // -----------------------------------------------------------------------
    // Match history
    // -----------------------------------------------------------------------
    always_ff @(posedge history_clk) begin
        if (history_first) begin
            any_match <= match;
        end else begin
            any_match <= any_match | match;
        end
    end

    // The pass ends with a compare against zero, so a slot that never matched
    // holds a nonzero syndrome that no row explained.
    assign slot_failed = ~any_match;

    // -----------------------------------------------------------------------
    // Accumulators
    // -----------------------------------------------------------------------
    // Horner form: the 9-bit part is multiplied by alpha on every row and the
    // row bit added, except at row 509, whose check column has no such part.
    // The result is alpha times the column syndrome, so the compare uses
    // alpha^(509 - r) in place of alpha^(508 - r).
    always_ff @(posedge accumulate_clk) begin
        for (int k = 0; k < SLOTS; k++) begin
            logic [9:0] kept;
            kept = accumulator[k] & {10{~accumulate_first}};
            accumulator[k][9]   <= kept[9] ^ accumulate_bits[k];
            accumulator[k][8:1] <= {kept[7:4], kept[3] ^ kept[8], kept[2:0]};
            accumulator[k][0]   <= kept[8] ^ (accumulate_bits[k] & ~accumulate_last);
        end
    end

    // -----------------------------------------------------------------------
    // Snapshot
    // -----------------------------------------------------------------------
    always_ff @(posedge snapshot_clk) begin
        for (int k = 0; k < SLOTS; k++) begin
            snapshot[k] <= accumulator[k];
        end
    end

endmodule
