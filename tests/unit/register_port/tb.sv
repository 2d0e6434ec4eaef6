// ---------------------------------------------------------------------------
// tb.sv : register_port unit bench with register_file and both resets
// ---------------------------------------------------------------------------
module tb;

    // Times in ps. reg_clk runs slightly off 10 ns, so its phase against clk
    // walks through every value in the course of the run.
    logic clk       = 1'b0;
    logic reg_clk   = 1'b0;
    logic rst_n     = 1'b0;
    logic reg_rst_n = 1'b0;

    always begin
        #556 clk = 1'b1;
        #555 clk = 1'b0;
    end

    always begin
        #5004 reg_clk = 1'b1;
        #5003 reg_clk = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Devices
    // -----------------------------------------------------------------------
    logic        reset;
    logic        reg_reset;
    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [5:0]  reg_addr  = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        access;
    logic        access_write;
    logic [5:0]  access_address;
    logic [31:0] access_write_data;
    logic [31:0] access_read_data;
    logic [1:0]  inject_mode;
    logic [15:0] inject_threshold;
    logic [5:0]  burst_length_m1;
    logic [31:0] inject_seed;
    logic        inject_seed_load;
    logic        events_on = 1'b0;

    reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    reset_sync u_reg_reset_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .reset (reg_reset)
    );

    register_port dut (
        .reg_clk           (reg_clk),
        .reg_reset         (reg_reset),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .reset             (reset),
        .test_enable       (1'b0),
        .access            (access),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    register_file u_register_file (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .access              (access),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_read_data    (access_read_data),
        .corrected_bits_inc  ({9'b0, events_on}),
        .injected_bits_inc   ({6'b0, events_on}),
        .start_missing_event (1'b0),
        .start_early_event   (1'b0),
        .block_done          (events_on),
        .corr_valid          (1'b0),
        .corr_ready          (1'b0),
        .corr_header         (1'b0),
        .corr_fail           (1'b0),
        .corr_count          (6'd0),
        .synd_valid          (1'b0),
        .synd_ready          (1'b0),
        .erasure_count       (6'd0),
        .erasure_overflow    (1'b0),
        .delay_occupancy     (8'd0),
        .inject_mode         (inject_mode),
        .inject_threshold    (inject_threshold),
        .burst_length_m1     (burst_length_m1),
        .inject_seed         (inject_seed),
        .inject_seed_load    (inject_seed_load)
    );

    // -----------------------------------------------------------------------
    // Core model: every access the core performs, in order
    // -----------------------------------------------------------------------
    logic [1:0]  model_mode;
    logic [31:0] model_seed;
    logic [21:0] model_rate;
    int          performed      = 0;
    logic [31:0] performed_read;
    bit          performed_write;
    logic [5:0]  performed_address;
    logic [31:0] performed_data;
    longint      performed_time;
    longint      reset_end_time = 0;
    int          errors         = 0;
    bit          finished       = 1'b0;

    task automatic fail(string message);
        if (errors < 12) begin
            $display("BENCH FAIL: %0t ps: %s", $time, message);
        end
        errors++;
    endtask

    function automatic logic [31:0] model_read(logic [5:0] address);
        case (address)
            6'h00:   return 32'h5746_4543;
            6'h01:   return {30'b0, model_mode};
            6'h02:   return model_seed;
            6'h03:   return {10'b0, model_rate};
            default: return 32'd0;
        endcase
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            model_mode     = '0;
            model_seed     = 32'd1;
            model_rate     = '0;
            reset_end_time = $time;
        end else if (access) begin
            performed++;
            performed_write   = access_write;
            performed_address = access_address;
            performed_data    = access_write_data;
            performed_time    = $time;
            performed_read    = model_read(access_address);
            if (!access_write && access_address < 6'h04 && access_read_data !== performed_read) begin
                fail($sformatf("core read of %02h gave %08h, model %08h", access_address, access_read_data, performed_read));
            end
            if (access_write) begin
                case (access_address)
                    6'h01: model_mode = access_write_data[1:0];
                    6'h02: model_seed = access_write_data;
                    6'h03: model_rate = access_write_data[21:0];
                    default: begin
                    end
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pin rules
    // -----------------------------------------------------------------------
    logic   ack_seen      = 1'b0;
    logic   req_seen      = 1'b0;
    longint core_reset_at = 0;
    bit     core_in_reset = 1'b0;

    always @(posedge clk) begin
        if (reset && !core_in_reset) begin
            core_reset_at = $time;
        end
        core_in_reset = reset;
    end

    // Sampled at the rising edge, so reg_ack as seen here was set at the
    // previous edge, together with the reg_req the port sampled there.
    always @(posedge reg_clk) begin
        if (reg_reset && reg_ack) begin
            fail("reg_ack high while the port is in reset");
        end
        if (reg_ack && !ack_seen) begin
            if (!req_seen) begin
                fail("reg_ack rose without a request");
            end
            // Only an acknowledge already on its way may arrive after the
            // core entered reset.
            if (core_in_reset && $time - core_reset_at > 60000) begin
                fail("reg_ack rose while the core was in reset");
            end
        end
        ack_seen = reg_ack;
        req_seen = reg_req;
    end

    // -----------------------------------------------------------------------
    // Host, driving and sampling on the falling edge of reg_clk
    // -----------------------------------------------------------------------
    int          host_acked;
    logic [31:0] host_rdata;
    int          host_latency;
    int          latency_min = 1000;
    int          latency_max = 0;

    task automatic host_access(bit write, logic [5:0] address, logic [31:0] data, int timeout);
        int waited;
        reg_req    = 1'b1;
        reg_write  = write;
        reg_addr   = address;
        reg_wdata  = data;
        host_acked = 0;
        waited     = 0;
        while (!reg_ack && waited < timeout) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack) begin
            host_acked   = 1;
            host_rdata   = reg_rdata;
            host_latency = waited;
        end
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
        waited    = 0;
        while (reg_ack && waited < 16) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack) begin
            fail("reg_ack stayed high after the request fell");
        end
    endtask

    // A complete access that must be performed exactly once and return its
    // own data.
    task automatic checked_access(bit write, logic [5:0] address, logic [31:0] data, string label);
        int count_before;
        count_before = performed;
        host_access(write, address, data, 40);
        if (host_acked == 0) begin
            fail($sformatf("%s: no acknowledge", label));
            return;
        end
        if (performed != count_before + 1) begin
            fail($sformatf("%s: performed %0d times", label, performed - count_before));
            return;
        end
        if (performed_write !== write || performed_address !== address || (write && performed_data !== data)) begin
            fail($sformatf("%s: core performed %0b %02h %08h", label, performed_write, performed_address, performed_data));
        end
        if (!write && host_rdata !== performed_read) begin
            fail($sformatf("%s: read %08h, core read %08h", label, host_rdata, performed_read));
        end
        if (host_latency < latency_min) latency_min = host_latency;
        if (host_latency > latency_max) latency_max = host_latency;
    endtask

    task automatic reg_cycles(int count);
        repeat (count) @(negedge reg_clk);
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    int counts [string];

    initial begin
        int count_before;
        int offset;
        logic [31:0] expect_value;

        reg_cycles(6);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        reg_cycles(4);

        // Plain accesses
        checked_access(0, 6'h00, '0, "read ID");
        checked_access(1, 6'h01, 32'h2, "write CONTROL");
        checked_access(1, 6'h02, 32'hA5A5_5A5A, "write SEED");
        checked_access(1, 6'h03, 32'h003F_FFFF, "write RATE");
        checked_access(0, 6'h01, '0, "read CONTROL");
        checked_access(0, 6'h02, '0, "read SEED");
        checked_access(0, 6'h03, '0, "read RATE");
        for (int t = 0; t < 40; t++) begin
            checked_access(1'($urandom), 6'($urandom_range(4)), $urandom, "random access");
        end

        // Read, then rst_n alone, then a read raised during the reset: no
        // acknowledge until the core is out of reset, then reset data.
        checked_access(1, 6'h02, 32'h0BAD_CAFE, "write SEED count_before core reset");
        checked_access(0, 6'h02, '0, "read SEED count_before core reset");
        @(negedge reg_clk);
        rst_n = 1'b0;
        reg_cycles(3);
        count_before = performed;
        fork
            host_access(0, 6'h02, '0, 200);
            begin
                reg_cycles(30);
                if (host_acked != 0 || reg_ack) begin
                    fail("read raised during rst_n acknowledged while rst_n was low");
                end
                rst_n = 1'b1;
            end
        join
        if (host_acked == 0 || host_rdata !== 32'd1 || performed != count_before + 1) begin
            fail($sformatf("read during rst_n: acked %0d data %08h performed %0d", host_acked, host_rdata, performed - count_before));
        end

        // Write, then reg_rst_n alone: the write is not repeated and no core
        // register changes.
        checked_access(1, 6'h01, 32'h2, "write CONTROL count_before port reset");
        checked_access(1, 6'h03, 32'h0012_3456, "write RATE count_before port reset");
        count_before = performed;
        reg_rst_n = 1'b0;
        reg_cycles(5);
        reg_rst_n = 1'b1;
        reg_cycles(20);
        if (performed != count_before) begin
            fail("port reset made the core perform an access");
        end
        if (model_mode != 2'd2 || model_rate != 22'h12_3456) begin
            fail("core registers changed by the port reset");
        end

        // Access in the first cycle after each reset
        reg_rst_n = 1'b0;
        reg_cycles(4);
        reg_rst_n = 1'b1;
        checked_access(0, 6'h01, '0, "read in the first cycle after reg_rst_n");
        rst_n = 1'b0;
        reg_cycles(4);
        rst_n = 1'b1;
        checked_access(0, 6'h01, '0, "read in the first cycle after rst_n");
        if (host_rdata !== 32'd0) begin
            fail("first read after rst_n did not return the reset value");
        end
        rst_n = 1'b0;
        reg_cycles(4);
        rst_n = 1'b1;
        checked_access(1, 6'h02, 32'h7777_0000, "write in the first cycle after rst_n");
        reg_rst_n = 1'b0;
        reg_cycles(4);
        reg_rst_n = 1'b1;
        checked_access(0, 6'h02, '0, "read in the first cycle after reg_rst_n");

        // Counters behind their clock gates return to zero on rst_n alone.
        events_on = 1'b1;
        reg_cycles(5);
        events_on = 1'b0;
        reg_cycles(2);
        host_access(0, 6'h0D, '0, 40);
        if (host_rdata == 32'd0) begin
            fail("BLOCKS did not count");
        end
        rst_n = 1'b0;
        reg_cycles(4);
        rst_n = 1'b1;
        for (int k = 8; k < 15; k++) begin
            host_access(0, 6'(k), '0, 40);
            if (host_acked == 0 || host_rdata !== 32'd0) begin
                fail($sformatf("counter %02h reads %08h after rst_n", k, host_rdata));
            end
        end

        // rst_n alone in the middle of a read or a write, at every offset
        for (int round = 0; round < 2; round++) begin
            for (offset = 0; offset < 90; offset += 2) begin
                bit     write;
                int     hold;
                write = (offset % 4 == 0);
                hold  = round ? 3 : 40;
                checked_access(1, 6'h02, 32'hC0DE_0000 + offset, "set SEED");
                count_before = performed;
                fork
                    host_access(write, 6'h02, 32'h1111_0000 + offset, 300);
                    begin
                        #(offset * 1111 + 300);
                        rst_n = 1'b0;
                        #(hold * 1111);
                        rst_n = 1'b1;
                    end
                join
                reg_cycles(8);
                if (host_acked == 0) begin
                    fail($sformatf("core reset at offset %0d: request never acknowledged", offset));
                end
                if (performed_time > reset_end_time) begin
                    counts["performed after the core reset"]++;
                    expect_value = write ? 32'h1111_0000 + offset : 32'd1;
                end else begin
                    counts["performed before the core reset only"]++;
                    expect_value = 32'd1;
                end
                // A read returns the data of the access that was acknowledged:
                // reset data when performed after the reset, older data only
                // when the acknowledge left before the reset.
                if (!write && host_rdata !== 32'd1) begin
                    if (host_rdata !== 32'hC0DE_0000 + offset) begin
                        fail($sformatf("core reset at offset %0d: read %08h", offset, host_rdata));
                    end else if (performed_time > reset_end_time) begin
                        counts["repeated after a core reset, result not returned"]++;
                        if (round == 0) begin
                            fail($sformatf("core reset of 40 cycles at offset %0d: access repeated", offset));
                        end
                    end
                end
                if (!write && host_rdata === 32'd1 && performed_time <= reset_end_time) begin
                    fail($sformatf("core reset at offset %0d: reset data without an access after the reset", offset));
                end
                checked_access(0, 6'h02, '0, "read back after core reset");
                if (host_rdata !== expect_value) begin
                    fail($sformatf("core reset at offset %0d: SEED %08h, expected %08h", offset, host_rdata, expect_value));
                end
            end
        end

        // reg_rst_n alone in the middle of a write, at every offset: the
        // write is performed at most once, and a read raised in the first
        // cycle after the reset returns its own data.
        for (offset = 0; offset < 60; offset++) begin
            int done_count;
            checked_access(1, 6'h03, 32'h0000_1000 + offset, "set RATE");
            count_before = performed;
            fork
                host_access(1, 6'h03, 32'h0002_0000 + offset, 300);
                begin
                    #(offset * 500 + 100);
                    reg_rst_n = 1'b0;
                end
            join_any
            wait (reg_rst_n == 1'b0);
            disable fork;
            reg_req = 1'b0;
            reg_cycles(4);
            reg_rst_n  = 1'b1;
            done_count = performed - count_before;
            if (done_count > 1) begin
                fail($sformatf("port reset at offset %0d: write performed %0d times", offset, done_count));
            end
            counts[done_count ? "port reset after the write was taken" : "port reset before the write was taken"]++;
            expect_value = done_count ? 32'h0002_0000 + offset : 32'h0000_1000 + offset;
            checked_access(0, 6'h03, '0, "read in the first cycle after a port reset");
            if (performed != count_before + done_count + 1) begin
                fail($sformatf("port reset at offset %0d: write performed after the reset", offset));
            end
            if (host_rdata !== expect_value) begin
                fail($sformatf("port reset at offset %0d: RATE %08h, expected %08h", offset, host_rdata, expect_value));
            end
        end

        foreach (counts[name]) begin
            $display("%-40s %0d", name, counts[name]);
        end
        $display("reg_ack rises %0d to %0d reg_clk edges after the edge that takes the request", latency_min - 1, latency_max - 1);
        finished = 1'b1;
        $finish;
    end

    initial begin
        #200_000_000;
        $display("time-out");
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
