// ---------------------------------------------------------------------------
// sync_2ff.sv : two-flop level synchronizer
// ---------------------------------------------------------------------------
module sync_2ff (
    input  logic clk,
    input  logic reset,
    input  logic d,
    output logic q
);

    logic sync_stage1;
    logic sync_stage2;

    // The first stage has no reset, so no gate sits between the crossing and
    // its flop. The second stage holds the output low during reset.
    always_ff @(posedge clk) begin
        sync_stage1 <= d;
        if (reset) begin
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage2 <= sync_stage1;
        end
    end

    assign q = sync_stage2;

endmodule
