// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, active-high synchronous output
// ---------------------------------------------------------------------------
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic sync_stage1;
    logic sync_stage2;

    // The pin goes straight to the first stage, and the output is inverted
    // after the second, so no gate sits on the crossing.
    always_ff @(posedge clk) begin
        sync_stage1 <= rst_n;
        sync_stage2 <= sync_stage1;
    end

    assign reset = ~sync_stage2;

endmodule
