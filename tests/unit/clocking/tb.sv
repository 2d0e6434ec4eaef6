// ---------------------------------------------------------------------------
// tb.sv : clock gate, synchronizer and reset synchronizer bench
// ---------------------------------------------------------------------------
module tb;
    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    logic enable;
    logic test_enable;
    logic reset;
    logic gated_clk;
    logic d;
    logic q;
    logic rst_n;
    logic sync_reset;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (gated_clk)
    );

    sync_2ff u_sync_2ff (
        .clk   (clk),
        .reset (reset),
        .d     (d),
        .q     (q)
    );

    reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (sync_reset)
    );

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s", message);
    endfunction

    int gated_edges = 0;

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    // Count gated edges over eight clock cycles with the controls held.
    task automatic count_edges(input logic en, input logic te, input logic rst, input int want);
        @(negedge clk);
        enable      = en;
        test_enable = te;
        reset       = rst;
        @(negedge clk);
        gated_edges = 0;
        repeat (8) @(negedge clk);
        if (gated_edges != want) begin
            fail($sformatf("gate enable %b test %b reset %b: %0d edges, expected %0d",
                           en, te, rst, gated_edges, want));
        end
    endtask

    logic finished = 1'b0;

    initial begin
        enable      = 1'b0;
        test_enable = 1'b0;
        reset       = 1'b1;
        d           = 1'b0;
        rst_n       = 1'b1;
        repeat (3) @(negedge clk);

        // Clock gate
        count_edges(1'b0, 1'b0, 1'b0, 0);
        count_edges(1'b1, 1'b0, 1'b0, 8);
        count_edges(1'b0, 1'b1, 1'b0, 8);
        count_edges(1'b0, 1'b0, 1'b1, 8);

        // A glitch on enable while the clock is high must not reach the gated clock.
        reset = 1'b0;
        @(posedge clk);
        gated_edges = 0;
        #0.1 enable = 1'b1;
        #0.1 enable = 1'b0;
        repeat (3) @(negedge clk);
        if (gated_edges != 0) begin
            fail("enable pulse in the high phase passed the gate");
        end

        // Synchronizer: two edges of latency, cleared by reset
        @(negedge clk);
        d = 1'b1;
        @(negedge clk);
        if (q != 1'b0) begin
            fail("synchronizer passes d after one edge");
        end
        @(negedge clk);
        if (q != 1'b1) begin
            fail("synchronizer does not pass d after two edges");
        end
        reset = 1'b1;
        @(negedge clk);
        if (q != 1'b0) begin
            fail("synchronizer not cleared by reset");
        end
        reset = 1'b0;

        // Reset synchronizer: asserted and released two edges after the pin
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (sync_reset != 1'b0) begin
            fail("reset asserted after one edge");
        end
        @(negedge clk);
        if (sync_reset != 1'b1) begin
            fail("reset not asserted after two edges");
        end
        rst_n = 1'b1;
        @(negedge clk);
        if (sync_reset != 1'b1) begin
            fail("reset released after one edge");
        end
        @(negedge clk);
        if (sync_reset != 1'b0) begin
            fail("reset not released after two edges");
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
