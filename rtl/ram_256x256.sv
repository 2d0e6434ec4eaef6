// ---------------------------------------------------------------------------
// ram_256x256.sv : 256x256 SRAM wrapper with read register
// ---------------------------------------------------------------------------
module ram_256x256 (
    input  logic         clk,
    input  logic         rd_en,
    input  logic [7:0]   rd_addr,
    input  logic         wr_en,
    input  logic [7:0]   wr_addr,
    input  logic [255:0] wr_data,
    output logic [255:0] rd_data
);

    logic [255:0] macro_data;
    logic         read_pending;

    // Macro
    fakeram7_256x256 u_macro (
        .rd_out  (macro_data),
        .addr_in (wr_en ? wr_addr : rd_addr),
        .we_in   (wr_en),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (rd_en | wr_en)
    );

    // Read register
    always_ff @(posedge clk) begin
        read_pending <= rd_en;
        if (read_pending) begin
            rd_data <= macro_data;
        end
    end

    // Two requesters. Unknown requests before reset are not counted.
    always_ff @(posedge clk) begin
        assert (!(rd_en === 1'b1 && wr_en === 1'b1))
        else $error("ram_256x256: read and write in one cycle");
    end

endmodule
