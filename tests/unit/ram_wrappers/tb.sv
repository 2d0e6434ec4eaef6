// ---------------------------------------------------------------------------
// tb.sv : SRAM wrapper bench, latency, plain write, two requesters
// ---------------------------------------------------------------------------
module tb;
    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic         rd_en;
    logic [7:0]   rd_addr;
    logic         wr_en;
    logic [7:0]   wr_addr;
    logic [255:0] wide_wr_data;
    logic [255:0] wide_rd_data;
    logic [127:0] narrow_rd_data;

    ram_256x256 u_wide (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wide_wr_data),
        .rd_data (wide_rd_data)
    );

    ram_256x128 u_narrow (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wide_wr_data[127:0]),
        .rd_data (narrow_rd_data)
    );

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s", message);
    endfunction

    logic [255:0] contents [256];

    task automatic write_word(input logic [7:0] address, input logic [255:0] data);
        @(negedge clk);
        rd_en        = 1'b0;
        wr_en        = 1'b1;
        wr_addr      = address;
        wide_wr_data = data;
        contents[address] = data;
        @(negedge clk);
        wr_en = 1'b0;
    endtask

    // Read data must appear exactly two edges after the request and then hold.
    task automatic read_word(input logic [7:0] address);
        @(negedge clk);
        rd_en   = 1'b1;
        rd_addr = address;
        @(negedge clk);
        rd_en   = 1'b0;
        rd_addr = ~address;
        if (wide_rd_data == contents[address] && address != 8'd0) begin
            fail($sformatf("address %0d: data one cycle early", address));
        end
        @(negedge clk);
        if (wide_rd_data != contents[address] || narrow_rd_data != contents[address][127:0]) begin
            fail($sformatf("address %0d: read data differs", address));
        end
        repeat (3) @(negedge clk);
        if (wide_rd_data != contents[address]) begin
            fail($sformatf("address %0d: read data not held", address));
        end
    endtask

    logic finished = 1'b0;

    initial begin
        rd_en        = 1'b0;
        wr_en        = 1'b0;
        rd_addr      = '0;
        wr_addr      = '0;
        wide_wr_data = '0;

        for (int a = 0; a < 256; a++) begin
            write_word(8'(a), {8{$urandom()}});
        end
        for (int a = 0; a < 256; a += 17) begin
            read_word(8'(a));
        end

        // A plain write clears bits that the kit's own model would keep.
        write_word(8'd5, '1);
        write_word(8'd5, 256'h1);
        read_word(8'd5);

        // Back-to-back reads
        @(negedge clk);
        rd_en   = 1'b1;
        rd_addr = 8'd17;
        @(negedge clk);
        rd_addr = 8'd34;
        @(negedge clk);
        rd_en = 1'b0;
        if (wide_rd_data != contents[17]) begin
            fail("back-to-back: first read differs");
        end
        @(negedge clk);
        if (wide_rd_data != contents[34]) begin
            fail("back-to-back: second read differs");
        end

        // Two requesters in one cycle, only on request: the wrapper must stop the run.
        if ($test$plusargs("collide")) begin
            @(negedge clk);
            rd_en = 1'b1;
            wr_en = 1'b1;
            @(negedge clk);
            rd_en = 1'b0;
            wr_en = 1'b0;
            repeat (2) @(negedge clk);
        end

        finished = 1'b1;
        $finish;
    end

    // The verdict is printed last, after the simulator's own finish line.
    final begin
        if (!finished) begin
            fail("simulation ended early");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
    end

endmodule
