// ---------------------------------------------------------------------------
// clock_gate.sv : integrated clock gate, open during reset
// ---------------------------------------------------------------------------
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic reset,
    output logic gated_clk
);

    logic gate_open;

    // Flops behind the gate must see clock edges while reset is asserted.
    assign gate_open = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (gate_open),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
