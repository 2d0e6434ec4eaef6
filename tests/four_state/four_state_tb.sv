// ---------------------------------------------------------------------------
// four_state_tb.sv : whole design from unknown state in Icarus
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module four_state_tb;

    localparam int          WORDS_PER_BLOCK = 4080;
    localparam int          MAX_WORDS       = 2 * WORDS_PER_BLOCK;
    localparam logic [31:0] ID_VALUE        = 32'h5746_4543;

    // ======================================================================
    // Clocks
    // ======================================================================
    logic clk     = 1'b0;
    logic reg_clk = 1'b0;

    always #0.5555 clk = ~clk;

    initial begin
        #3.7;
        forever #5.0 reg_clk = ~reg_clk;
    end

    // ======================================================================
    // Design
    // ======================================================================
    logic        rst_n     = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic [63:0] in_data   = '0;
    logic        in_valid  = 1'b0;
    logic        in_start  = 1'b0;
    logic        in_ready;
    logic [63:0] out_data;
    logic        out_valid;
    logic        out_start;
    logic        out_uncorrectable;
    logic        out_ready = 1'b1;
    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [5:0]  reg_addr  = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [15:0] scan_out;

    willet_fec dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .in_data           (in_data),
        .in_valid          (in_valid),
        .in_start          (in_start),
        .in_ready          (in_ready),
        .out_data          (out_data),
        .out_valid         (out_valid),
        .out_start         (out_start),
        .out_uncorrectable (out_uncorrectable),
        .out_ready         (out_ready),
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .scan_enable       (1'b0),
        .scan_in           (16'h0000),
        .scan_out          (scan_out)
    );

    // ======================================================================
    // Failure count
    // ======================================================================
    int failures = 0;
    int unknown_reports = 0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL %.1f ns: %s", $realtime, message);
    endtask

    // Every unknown output is counted, and only the first few are printed.
    task automatic unknown(input string message);
        failures++;
        unknown_reports++;
        if (unknown_reports <= 10) begin
            $display("FAIL %.1f ns: %s", $realtime, message);
        end
    endtask

    // ======================================================================
    // Unknown-output monitors
    // ======================================================================
    // The core enters reset within four clk edges of rst_n falling and the
    // register port within three reg_clk edges of reg_rst_n falling; a
    // registered output follows one edge later, so sampling starts at the
    // sixth core edge and the fifth port edge with the pin low and never
    // stops.
    int  core_reset_edges = 0;
    int  port_reset_edges = 0;
    bit  core_sampling    = 0;
    bit  port_sampling    = 0;
    int  core_samples     = 0;
    int  port_samples     = 0;
    bit  read_pending     = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            core_reset_edges++;
        end
        if (core_reset_edges >= 6) begin
            core_sampling = 1;
        end
        if (core_sampling) begin
            core_samples++;
            if ($isunknown(in_ready)) unknown($sformatf("in_ready is %b", in_ready));
            if ($isunknown(out_valid)) unknown($sformatf("out_valid is %b", out_valid));
            if ($isunknown(out_start)) unknown($sformatf("out_start is %b", out_start));
            if ($isunknown(out_uncorrectable)) unknown($sformatf("out_uncorrectable is %b", out_uncorrectable));
            if ($isunknown(scan_out)) unknown($sformatf("scan_out is %h", scan_out));
            if (out_valid === 1'b1 && $isunknown(out_data)) unknown($sformatf("out_data is %h", out_data));
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n === 1'b0) begin
            port_reset_edges++;
        end
        if (port_reset_edges >= 5) begin
            port_sampling = 1;
        end
        if (port_sampling) begin
            port_samples++;
            if ($isunknown(reg_ack)) unknown($sformatf("reg_ack is %b", reg_ack));
            if (read_pending && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
                unknown($sformatf("reg_rdata is %h after read of 0x%02h", reg_rdata, reg_addr));
            end
        end
    end

    // ======================================================================
    // Register port
    // ======================================================================
    task automatic register_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
        int cycles;

        @(posedge reg_clk);
        reg_write    <= write;
        reg_addr     <= address;
        reg_wdata    <= data;
        reg_req      <= 1'b1;
        read_pending  = !write;
        read_data     = 'x;

        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < 12);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no acknowledge for 0x%02h within %0d reg_clk cycles", address, cycles));
        end
        read_data = reg_rdata;

        reg_req      <= 1'b0;
        read_pending  = 0;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < 12);
        if (reg_ack !== 1'b0) begin
            fail($sformatf("acknowledge for 0x%02h did not fall", address));
        end
    endtask

    task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        register_access(1'b0, address, '0, value);
        if (value !== expected) begin
            fail($sformatf("%s: 0x%02h read %h, expected %h", what, address, value, expected));
        end
    endtask

    // ======================================================================
    // Case files
    // ======================================================================
    logic [67:0] input_words    [MAX_WORDS];
    logic [67:0] expected_words [MAX_WORDS];
    logic [31:0] config_values  [3];
    logic [31:0] counter_values [7];
    logic [31:0] status_value   [1];
    int          input_count;
    int          expected_count;

    // Lines other than comments and blank ones
    function automatic int data_lines(input string path);
        int    file;
        int    count;
        string line;
        count = 0;
        file  = $fopen(path, "r");
        if (file == 0) begin
            return 0;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() > 1 && line.substr(0, 1) != "//") begin
                count++;
            end
        end
        $fclose(file);
        return count;
    endfunction

    task automatic load_case(input string path);
        input_count    = data_lines({path, "/input.hex"});
        expected_count = data_lines({path, "/expected.hex"});
        if (input_count == 0 || input_count > MAX_WORDS || expected_count == 0 || expected_count > MAX_WORDS) begin
            fail($sformatf("case %s has %0d input and %0d expected words", path, input_count, expected_count));
            return;
        end
        $readmemh({path, "/input.hex"}, input_words, 0, input_count - 1);
        $readmemh({path, "/expected.hex"}, expected_words, 0, expected_count - 1);
        $readmemh({path, "/config.hex"}, config_values);
        $readmemh({path, "/counters.hex"}, counter_values);
        $readmemh({path, "/status.hex"}, status_value);
        if ($isunknown(counter_values[6]) || $isunknown(status_value[0]) || $isunknown(config_values[2])) begin
            fail($sformatf("case %s could not be read", path));
        end
    endtask

    // ======================================================================
    // Stream
    // ======================================================================
    int     received = 0;
    longint cycle    = 0;
    longint last_input_cycle;

    always @(posedge clk) begin
        cycle++;
    end

    task automatic send_words();
        int sent;
        sent = 0;
        @(posedge clk);
        while (sent < input_count) begin
            in_valid <= 1'b1;
            in_start <= input_words[sent][64];
            in_data  <= input_words[sent][63:0];
            @(posedge clk);
            if (in_ready === 1'b1) begin
                sent++;
            end
        end
        in_valid <= 1'b0;
        in_start <= 1'b0;
        last_input_cycle = cycle;
    endtask

    always @(posedge clk) begin
        if (core_sampling && rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
            if (received >= expected_count) begin
                fail($sformatf("output word %0d beyond the %0d expected", received, expected_count));
            end else if ({out_uncorrectable, out_start, out_data} !== {expected_words[received][65:64],
                                                                       expected_words[received][63:0]}) begin
                fail($sformatf("output word %0d is %b %b %h, expected %b %b %h", received,
                               out_uncorrectable, out_start, out_data, expected_words[received][65],
                               expected_words[received][64], expected_words[received][63:0]));
            end
            received++;
        end
    end

    // ======================================================================
    // Sequence
    // ======================================================================
    string case_path = "tests/cases/clean";
    int    idle_cycles = 300;

    initial begin
        logic [31:0] value;
        longint      limit;

        void'($value$plusargs("case=%s", case_path));
        void'($value$plusargs("idle=%d", idle_cycles));
        load_case(case_path);

        // Both resets from time 0, held six reg_clk cycles (60 ns)
        repeat (6) @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1'b1;
        #2.1;
        rst_n = 1'b1;
        $display("resets released at %.1f ns after %0d core and %0d port edges in reset",
                 $realtime, core_reset_edges, port_reset_edges);

        // Idle, then the first reads after reset
        repeat (idle_cycles) @(posedge clk);
        expect_register(6'h00, ID_VALUE, "ID after reset");
        for (int i = 0; i < 7; i++) begin
            expect_register(6'h08 + 6'(i), 32'h0, "counter after reset");
        end
        expect_register(6'h04, 32'h0, "STATUS after reset");
        expect_register(6'h05, 32'h0, "DELAY_LINE_PEAK after reset");
        expect_register(6'h02, 32'h1, "INJECT_SEED after reset");

        // First blocks after reset
        register_access(1'b1, 6'h02, config_values[1], value);
        register_access(1'b1, 6'h03, config_values[2], value);
        register_access(1'b1, 6'h01, config_values[0], value);
        send_words();
        limit = last_input_cycle + 3 * 5440;
        while (received < expected_count && cycle < limit) begin
            @(posedge clk);
        end
        if (received != expected_count) begin
            fail($sformatf("%0d of %0d output words after %0d cycles", received, expected_count,
                           cycle - last_input_cycle));
        end
        $display("%0d words in, %0d out, last word %0d cycles after the last input word",
                 input_count, received, cycle - last_input_cycle);

        // Counters and state after the blocks
        repeat (20) @(posedge clk);
        for (int i = 0; i < 7; i++) begin
            expect_register(6'h08 + 6'(i), counter_values[i], "counter after the case");
        end
        expect_register(6'h04, status_value[0], "STATUS after the case");
        register_access(1'b0, 6'h05, '0, value);
        $display("DELAY_LINE_PEAK %0d rows", value);

        // rst_n alone with counts held, away from a clk edge. Gated counters
        // with a known, low enable must still see edges to clear.
        register_access(1'b1, 6'h02, 32'h0BAD_CAFE, value);
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        core_reset_edges = 0;
        repeat (6) @(posedge reg_clk);
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
            fail($sformatf("in_ready %b out_valid %b in reset", in_ready, out_valid));
        end
        #0.7;
        rst_n = 1'b1;
        $display("rst_n alone released at %.1f ns after %0d core edges in reset", $realtime, core_reset_edges);
        repeat (100) @(posedge clk);
        for (int i = 0; i < 7; i++) begin
            expect_register(6'h08 + 6'(i), 32'h0, "counter after rst_n alone");
        end
        expect_register(6'h04, 32'h0, "STATUS after rst_n alone");
        expect_register(6'h05, 32'h0, "DELAY_LINE_PEAK after rst_n alone");
        expect_register(6'h02, 32'h1, "INJECT_SEED after rst_n alone");
        expect_register(6'h01, 32'h0, "CONTROL after rst_n alone");
        expect_register(6'h00, ID_VALUE, "ID after rst_n alone");
        repeat (200) @(posedge clk);

        $display("%0d core and %0d port edges sampled, %0d unknown", core_samples, port_samples, unknown_reports);
        if (failures == 0) begin
            $display("FOUR-STATE PASS %s", case_path);
        end else begin
            $display("FOUR-STATE FAIL %s: %0d failures", case_path, failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(60000.0 * 1.111);
        $display("FOUR-STATE FAIL watchdog at %.1f ns", $realtime);
        $finish;
    end

endmodule
