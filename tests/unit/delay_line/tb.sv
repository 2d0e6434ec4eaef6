// ---------------------------------------------------------------------------
// tb.sv : delay_line unit bench
// ---------------------------------------------------------------------------
module tb;

    localparam int ROWS  = 128;
    localparam int SLOTS = 4;
    localparam int TOTAL = 1200;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device
    // -----------------------------------------------------------------------
    logic         drain_valid;
    logic         drain_ready;
    logic [511:0] drain_row;
    logic         front_end_ready;
    logic         read_credit;
    logic         read_valid;
    logic [127:0] read_data;
    logic [7:0]   occupancy;

    delay_line dut (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (1'b0),
        .drain_valid     (drain_valid),
        .drain_ready     (drain_ready),
        .drain_row       (drain_row),
        .front_end_ready (front_end_ready),
        .read_credit     (read_credit),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .occupancy       (occupancy)
    );

    // -----------------------------------------------------------------------
    // Rows
    // -----------------------------------------------------------------------
    logic [511:0] rows [TOTAL];
    int           cycle      = 0;
    int           errors     = 0;
    bit           finished   = 1'b0;
    int           accepted   = 0;
    int           quarters   = 0;
    int           peak       = 0;
    int           drain_gap  = 8;
    int           front_rate = 100;
    int           read_rate  = 100;
    bit           reader_on  = 1'b0;

    task automatic fail(string message);
        if (errors < 10) begin
            $display("BENCH FAIL: %s", message);
        end
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Drain: offers rows no closer than drain_gap cycles. Inputs change on
    // the falling edge and transfers are counted at the rising edge.
    int last_accept = -100;

    always @(posedge clk) begin
        if (!reset && drain_valid && drain_ready) begin
            if (first_write < 0) begin
                first_write = cycle;
            end
            accepted    <= accepted + 1;
            last_accept <= cycle;
        end
    end

    initial begin
        int taken_before;
        drain_valid     = 1'b0;
        front_end_ready = 1'b1;
        wait (!reset);
        for (int r = 0; r < TOTAL; r++) begin
            @(negedge clk);
            while (cycle < last_accept + drain_gap) begin
                @(negedge clk);
            end
            drain_valid = 1'b1;
            drain_row   = rows[r];
            taken_before      = accepted;
            while (accepted == taken_before) begin
                @(negedge clk);
            end
            drain_valid = 1'b0;
            drain_row   = 'x;
        end
    end

    always @(negedge clk) begin
        front_end_ready = ($urandom_range(99) < front_rate);
    end

    // Readiness never rises while the front end holds back.
    always @(negedge clk) begin
        #0.1;
        if (!reset && !front_end_ready && drain_ready) begin
            fail("drain_ready high while the front end is not ready");
        end
    end

    // -----------------------------------------------------------------------
    // Reader in the manner of the output stage
    // -----------------------------------------------------------------------
    int filled      = 0;
    int words       = 0;
    int first_read  = -1;
    int first_write = -1;

    always @(posedge clk) begin
        bit consume;
        if (reset) begin
            read_credit <= 1'b0;
            filled = 0;
            words  = 0;
        end else begin
            consume = reader_on && filled > 0 && ($urandom_range(99) < read_rate);
            if (read_valid) begin
                if (first_read < 0) begin
                    first_read = cycle;
                end
                if (filled == SLOTS) begin
                    fail("read data arrived with every slot full");
                end
                if (read_data !== rows[quarters / 4][128 * (quarters % 4) +: 128]) begin
                    fail($sformatf("quarter %0d of row %0d differs", quarters % 4, quarters / 4));
                end
                quarters++;
                filled++;
            end
            read_credit <= 1'b0;
            if (consume) begin
                words++;
                if (words % 2 == 0) begin
                    filled--;
                    read_credit <= 1'b1;
                end
            end
            if (occupancy > 8'(ROWS)) begin
                fail($sformatf("occupancy %0d", occupancy));
            end
            if (int'(occupancy) > peak) begin
                peak = int'(occupancy);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    initial begin
        int mark;
        int held;
        for (int r = 0; r < TOTAL; r++) begin
            for (int w = 0; w < 16; w++) begin
                rows[r][32 * w +: 32] = $urandom;
            end
        end
        reset = 1'b1;
        repeat (5) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        // Reader stopped: the line fills to 128 rows and then holds the drain.
        drain_gap = 1;
        repeat (2000) @(posedge clk);
        held = accepted;
        if (occupancy != 8'(ROWS)) begin
            fail($sformatf("occupancy %0d with the reader stopped, expected %0d", occupancy, ROWS));
        end
        if (held != ROWS + 1) begin
            fail($sformatf("%0d rows taken with the reader stopped, expected %0d (128 held, one in the reader)", held, ROWS + 1));
        end
        repeat (500) @(posedge clk);
        if (accepted != held) begin
            fail("drain moved while the delay line was full");
        end
        $display("first row taken in cycle %0d, its first quarter returned in cycle %0d", first_write, first_read);
        $display("reader stopped: %0d rows taken, occupancy %0d, drain held for 500 cycles", accepted, occupancy);

        // Reader at one word a cycle drains the backlog at full rate.
        mark = cycle;
        reader_on = 1'b1;
        wait (quarters >= 4 * 100);
        $display("reader at full rate: 396 quarters in %0d cycles (%.3f words a cycle)",
                 cycle - mark, real'(2 * 396) / real'(cycle - mark));
        if (cycle - mark > 2 * 396 + 20) begin
            fail("reader starved while rows were stored");
        end

        // Random rates on both sides
        drain_gap  = 8;
        front_rate = 80;
        read_rate  = 60;
        wait (accepted >= 700);
        read_rate  = 100;
        front_rate = 100;
        drain_gap  = 8;
        wait (quarters == 4 * TOTAL);
        repeat (50) @(posedge clk);
        if (occupancy != 8'd0) begin
            fail($sformatf("occupancy %0d after every row was read", occupancy));
        end
        $display("%0d rows through, peak occupancy %0d", TOTAL, peak);
        finished = 1'b1;
        $finish;
    end

    initial begin
        #200000;
        $display("time-out at cycle %0d: %0d rows taken, %0d quarters read", cycle, accepted, quarters);
        $finish;
    end

    // The verdict is printed last, after the simulator's own finish line.
    final begin
        if (!finished || errors != 0) begin
            $display("BENCH FAIL: %0d errors, finished %0b", errors, finished);
        end else begin
            $display("BENCH PASS");
        end
    end

endmodule
