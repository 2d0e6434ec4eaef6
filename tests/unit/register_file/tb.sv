// ---------------------------------------------------------------------------
// tb.sv : register_file unit bench
// ---------------------------------------------------------------------------
module tb;

    localparam int COUNTERS = 7;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device
    // -----------------------------------------------------------------------
    logic        access;
    logic        access_write;
    logic [5:0]  access_address;
    logic [31:0] access_write_data;
    logic [31:0] access_read_data;
    logic [9:0]  corrected_bits_inc;
    logic [6:0]  injected_bits_inc;
    logic        start_missing_event;
    logic        start_early_event;
    logic        block_done;
    logic        corr_valid;
    logic        corr_ready;
    logic        corr_header;
    logic        corr_fail;
    logic [5:0]  corr_count;
    logic        synd_valid;
    logic        synd_ready;
    logic [5:0]  erasure_count;
    logic        erasure_overflow;
    logic [1:0]  inject_mode;
    logic [15:0] inject_threshold;
    logic [5:0]  burst_length_m1;
    logic [31:0] inject_seed;
    logic        inject_seed_load;

    register_file dut (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .access              (access),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_read_data    (access_read_data),
        .corrected_bits_inc  (corrected_bits_inc),
        .injected_bits_inc   (injected_bits_inc),
        .start_missing_event (start_missing_event),
        .start_early_event   (start_early_event),
        .block_done          (block_done),
        .corr_valid          (corr_valid),
        .corr_ready          (corr_ready),
        .corr_header         (corr_header),
        .corr_fail           (corr_fail),
        .corr_count          (corr_count),
        .synd_valid          (synd_valid),
        .synd_ready          (synd_ready),
        .erasure_count       (erasure_count),
        .erasure_overflow    (erasure_overflow),
        .delay_occupancy     (8'd0),
        .inject_mode         (inject_mode),
        .inject_threshold    (inject_threshold),
        .burst_length_m1     (burst_length_m1),
        .inject_seed         (inject_seed),
        .inject_seed_load    (inject_seed_load)
    );

    // -----------------------------------------------------------------------
    // Reference
    // -----------------------------------------------------------------------
    // Events are added one cycle after they are presented, so the model keeps
    // the increments of the previous cycle.
    longint unsigned counter   [COUNTERS];
    longint unsigned pending   [COUNTERS];
    logic [1:0]      status;
    logic [1:0]      status_pending;
    logic [1:0]      mode;
    logic [31:0]     seed;
    logic [21:0]     rate;
    int              errors    = 0;
    bit              finished  = 1'b0;
    int              reads     = 0;
    int              read_hits = 0;
    int              clear_hits = 0;

    task automatic fail(string message);
        if (errors < 12) begin
            $display("BENCH FAIL: %s", message);
        end
        errors++;
    endtask

    function automatic logic [31:0] expected_read(logic [5:0] address);
        case (address)
            6'h00:   return 32'h5746_4543;
            6'h01:   return {30'b0, mode};
            6'h02:   return seed;
            6'h03:   return {10'b0, rate};
            6'h04:   return {30'b0, status};
            6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E:
                     return counter[address - 6'h08][31:0];
            default: return 32'd0;
        endcase
    endfunction

    // Model step at each rising edge, from the values presented before it
    always @(posedge clk) begin
        longint unsigned next_pending [COUNTERS];
        logic [31:0]     expected;
        if (reset) begin
            for (int k = 0; k < COUNTERS; k++) begin
                counter[k] = 0;
                pending[k] = 0;
            end
            status         = '0;
            status_pending = '0;
            mode           = '0;
            seed           = 32'd1;
            rate           = '0;
        end else begin
            next_pending[0] = corrected_bits_inc;
            next_pending[1] = (corr_valid && corr_ready && corr_header && !corr_fail) ? corr_count : 0;
            next_pending[2] = (synd_valid && synd_ready) ? erasure_count : 0;
            next_pending[3] = (corr_valid && corr_ready && corr_header && corr_fail) ? 1 : 0;
            next_pending[4] = (synd_valid && synd_ready && erasure_overflow) ? 1 : 0;
            next_pending[5] = block_done;
            next_pending[6] = injected_bits_inc;

            if (access) begin
                expected = expected_read(access_address);
                if (!access_write) begin
                    reads++;
                    if (access_read_data !== expected) begin
                        fail($sformatf("read of %02h gave %08h, expected %08h", access_address, access_read_data, expected));
                    end
                    if (access_address >= 6'h08 && access_address <= 6'h0E && pending[access_address - 6'h08] != 0) begin
                        read_hits++;
                    end
                end
                if (access_write && access_address == 6'h02) begin
                    if (!inject_seed_load || inject_seed !== ((access_write_data == 0) ? 32'd1 : access_write_data)) begin
                        fail($sformatf("seed write %08h: load %0b seed %08h", access_write_data, inject_seed_load, inject_seed));
                    end
                end
            end
            if (inject_seed_load && !(access && access_write && access_address == 6'h02)) begin
                fail("seed load without a seed write");
            end

            for (int k = 0; k < COUNTERS; k++) begin
                if (access && access_write && access_address == 6'h08 + 6'(k)) begin
                    if (pending[k] != 0) begin
                        clear_hits++;
                    end
                    counter[k] = pending[k];
                end else begin
                    counter[k] = counter[k] + pending[k];
                    if (counter[k] > 64'hFFFF_FFFF) begin
                        counter[k] = 64'hFFFF_FFFF;
                    end
                end
                pending[k] = next_pending[k];
            end
            if (access && access_write) begin
                case (access_address)
                    6'h01: mode = access_write_data[1:0];
                    6'h02: seed = access_write_data;
                    6'h03: rate = access_write_data[21:0];
                    6'h04: status = status & ~access_write_data[1:0];
                    default: begin
                    end
                endcase
            end
            status         = status | status_pending;
            status_pending = {start_early_event, start_missing_event};
        end
    end

    // Outputs to the injector follow the registers.
    always @(negedge clk) begin
        if (!reset) begin
            if (inject_mode !== mode || inject_threshold !== rate[15:0] || burst_length_m1 !== rate[21:16]) begin
                fail($sformatf("injector outputs mode %0d threshold %04h burst %0d, expected %0d %04h %0d",
                               inject_mode, inject_threshold, burst_length_m1, mode, rate[15:0], rate[21:16]));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Drive, on the falling edge
    // -----------------------------------------------------------------------
    task automatic quiet();
        access              = 1'b0;
        access_write        = 1'b0;
        access_address      = '0;
        access_write_data   = '0;
        corrected_bits_inc  = '0;
        injected_bits_inc   = '0;
        start_missing_event = 1'b0;
        start_early_event   = 1'b0;
        block_done          = 1'b0;
        corr_valid          = 1'b0;
        corr_ready          = 1'b0;
        corr_header         = 1'b0;
        corr_fail           = 1'b0;
        corr_count          = '0;
        synd_valid          = 1'b0;
        synd_ready          = 1'b0;
        erasure_count       = '0;
        erasure_overflow    = 1'b0;
    endtask

    task automatic random_events(int rate_percent);
        corrected_bits_inc  = ($urandom_range(99) < rate_percent) ? 10'($urandom) : 10'd0;
        injected_bits_inc   = ($urandom_range(99) < rate_percent) ? 7'($urandom) : 7'd0;
        start_missing_event = ($urandom_range(99) < rate_percent / 4);
        start_early_event   = ($urandom_range(99) < rate_percent / 4);
        block_done          = ($urandom_range(99) < rate_percent);
        corr_valid          = ($urandom_range(99) < rate_percent);
        corr_ready          = 1'($urandom);
        corr_header         = 1'($urandom);
        corr_fail           = 1'($urandom);
        corr_count          = 6'($urandom);
        synd_valid          = ($urandom_range(99) < rate_percent);
        synd_ready          = 1'($urandom);
        erasure_count       = 6'($urandom_range(46));
        erasure_overflow    = 1'($urandom);
    endtask

    task automatic do_access(bit write, logic [5:0] address, logic [31:0] data);
        access            = 1'b1;
        access_write      = write;
        access_address    = address;
        access_write_data = data;
    endtask

    task automatic step();
        @(negedge clk);
        access = 1'b0;
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    initial begin
        quiet();
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        // Reset values of the whole map
        for (int a = 0; a < 64; a++) begin
            do_access(0, 6'(a), '0);
            step();
        end

        // Writes, ignored bits and addresses
        do_access(1, 6'h00, 32'hFFFF_FFFF);
        step();
        do_access(1, 6'h01, 32'hFFFF_FFFF);
        step();
        do_access(1, 6'h03, 32'hFFFF_FFFF);
        step();
        do_access(1, 6'h02, 32'h0000_0000);
        step();
        do_access(0, 6'h02, '0);
        step();
        do_access(1, 6'h02, 32'h1234_5678);
        step();
        for (int a = 0; a < 64; a++) begin
            if (a < 5 || (a >= 8 && a <= 14)) begin
                continue;
            end
            do_access(1, 6'(a), 32'hFFFF_FFFF);
            step();
        end
        for (int a = 0; a < 64; a++) begin
            do_access(0, 6'(a), '0);
            step();
        end

        // STATUS: set, clear one bit, clear in the cycle of an event
        start_missing_event = 1'b1;
        start_early_event   = 1'b1;
        step();
        start_missing_event = 1'b0;
        start_early_event   = 1'b0;
        step();
        step();
        do_access(0, 6'h04, '0);
        step();
        do_access(1, 6'h04, 32'h1);
        step();
        do_access(0, 6'h04, '0);
        step();
        start_early_event = 1'b1;
        step();
        start_early_event = 1'b0;
        do_access(1, 6'h04, 32'h3);
        step();
        do_access(0, 6'h04, '0);
        step();

        // Counter read and clear in the cycle an increment lands
        for (int k = 0; k < COUNTERS; k++) begin
            corrected_bits_inc = 10'd5;
            injected_bits_inc  = 7'd9;
            block_done         = 1'b1;
            corr_valid         = 1'b1;
            corr_ready         = 1'b1;
            corr_header        = 1'b1;
            corr_fail          = (k == 3);
            corr_count         = 6'd7;
            synd_valid         = 1'b1;
            synd_ready         = 1'b1;
            erasure_count      = 6'd3;
            erasure_overflow   = (k == 4);
            step();
            step();
            quiet();
            do_access(0, 6'h08 + 6'(k), '0);
            step();
            corrected_bits_inc = 10'd5;
            injected_bits_inc  = 7'd9;
            block_done         = 1'b1;
            corr_valid         = 1'b1;
            corr_ready         = 1'b1;
            corr_header        = 1'b1;
            corr_fail          = (k == 3);
            corr_count         = 6'd7;
            synd_valid         = 1'b1;
            synd_ready         = 1'b1;
            erasure_count      = 6'd3;
            erasure_overflow   = (k == 4);
            step();
            quiet();
            do_access(1, 6'h08 + 6'(k), '0);
            step();
            do_access(0, 6'h08 + 6'(k), '0);
            step();
        end

        // Entries, unready and invalid beats are not counted
        quiet();
        corr_valid  = 1'b1;
        corr_ready  = 1'b1;
        corr_header = 1'b0;
        corr_count  = 6'd9;
        step();
        corr_ready  = 1'b0;
        corr_header = 1'b1;
        step();
        quiet();
        synd_valid       = 1'b1;
        erasure_count    = 6'd12;
        erasure_overflow = 1'b1;
        step();
        quiet();
        step();
        for (int k = 0; k < COUNTERS; k++) begin
            do_access(0, 6'h08 + 6'(k), '0);
            step();
        end

        // Random traffic with accesses
        for (int t = 0; t < 20000; t++) begin
            random_events(50);
            if ($urandom_range(99) < 30) begin
                do_access($urandom_range(99) < 25, 6'($urandom_range(15)), $urandom);
            end
            step();
        end
        quiet();

        // Reset with counts in every counter, then read them all
        reset = 1'b1;
        step();
        reset = 1'b0;
        for (int a = 0; a < 16; a++) begin
            do_access(0, 6'(a), '0);
            step();
        end

        // Saturation: about 4.2 million cycles of the largest increment
        for (int t = 0; t < 4_198_500; t++) begin
            corrected_bits_inc = 10'd1023;
            @(negedge clk);
        end
        do_access(0, 6'h08, '0);
        step();
        quiet();
        step();
        do_access(0, 6'h08, '0);
        step();
        if (counter[0] != 64'hFFFF_FFFF) begin
            fail($sformatf("CORRECTED_BITS %08h after saturation", counter[0][31:0]));
        end
        do_access(1, 6'h08, '0);
        step();
        do_access(0, 6'h08, '0);
        step();

        $display("%0d reads checked, %0d during an increment, %0d clears during an increment",
                 reads, read_hits, clear_hits);
        if (read_hits == 0 || clear_hits == 0) begin
            fail("no read or clear met an increment");
        end
        finished = 1'b1;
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
