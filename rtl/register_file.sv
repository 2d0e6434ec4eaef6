// ---------------------------------------------------------------------------
// register_file.sv : control registers, status and event counters
// ---------------------------------------------------------------------------
module register_file (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        access,
    input  logic        access_write,
    input  logic [5:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic [31:0] access_read_data,

    input  logic [9:0]  corrected_bits_inc,
    input  logic [6:0]  injected_bits_inc,
    input  logic        start_missing_event,
    input  logic        start_early_event,
    input  logic        block_done,
    input  logic        corr_valid,
    input  logic        corr_ready,
    input  logic        corr_header,
    input  logic        corr_fail,
    input  logic [5:0]  corr_count,
    input  logic        synd_valid,
    input  logic        synd_ready,
    input  logic [5:0]  erasure_count,
    input  logic        erasure_overflow,
    input  logic [7:0]  delay_occupancy,

    output logic [1:0]  inject_mode,
    output logic [15:0] inject_threshold,
    output logic [5:0]  burst_length_m1,
    output logic [31:0] inject_seed,
    output logic        inject_seed_load
);

    localparam logic [5:0]  ADDRESS_ID      = 6'h00;
    localparam logic [5:0]  ADDRESS_CONTROL = 6'h01;
    localparam logic [5:0]  ADDRESS_SEED    = 6'h02;
    localparam logic [5:0]  ADDRESS_RATE    = 6'h03;
    localparam logic [5:0]  ADDRESS_STATUS  = 6'h04;
    localparam logic [5:0]  ADDRESS_PEAK    = 6'h05;
    localparam logic [5:0]  ADDRESS_COUNTER = 6'h08;
    localparam logic [31:0] ID_VALUE        = 32'h5746_4543;
    localparam int          COUNTERS        = 7;

    logic write;

    assign write = access & access_write;

    // -----------------------------------------------------------------------
    // Event registers
    // -----------------------------------------------------------------------
    // Events are registered where they arrive, so the counters add them one
    // cycle later than they happen.
    logic       header_beat;
    logic       syndrome_beat;
    logic [9:0] increment [COUNTERS];
    logic [1:0] status_event;

    assign header_beat   = corr_valid & corr_ready & corr_header;
    assign syndrome_beat = synd_valid & synd_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int k = 0; k < COUNTERS; k++) begin
                increment[k] <= '0;
            end
            status_event <= '0;
        end else begin
            increment[0] <= corrected_bits_inc;
            increment[1] <= (header_beat && !corr_fail) ? {4'b0, corr_count} : 10'd0;
            increment[2] <= syndrome_beat ? {4'b0, erasure_count} : 10'd0;
            increment[3] <= {9'b0, header_beat & corr_fail};
            increment[4] <= {9'b0, syndrome_beat & erasure_overflow};
            increment[5] <= {9'b0, block_done};
            increment[6] <= {3'b0, injected_bits_inc};
            status_event <= {start_early_event, start_missing_event};
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    logic [31:0] counter [COUNTERS];

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
        logic        clear;
        logic        busy;
        logic [32:0] sum;
        logic        counter_clk;

        assign clear = write & (access_address == ADDRESS_COUNTER + 6'(k));
        assign busy  = clear | (increment[k] != 10'd0);
        assign sum   = {1'b0, counter[k]} + 33'(increment[k]);

        clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (busy),
            .test_enable (test_enable),
            .reset       (reset),
            .gated_clk   (counter_clk)
        );

        logic [31:0] value;

        always_ff @(posedge counter_clk) begin
            if (reset) begin
                value <= '0;
            end else if (clear) begin
                value <= 32'(increment[k]);
            end else if (sum[32]) begin
                value <= '1;
            end else begin
                value <= sum[31:0];
            end
        end

        assign counter[k] = value;
    end

    // -----------------------------------------------------------------------
    // Control and status
    // -----------------------------------------------------------------------
    logic [1:0]  control_mode;
    logic [31:0] seed;
    logic [21:0] rate;
    logic [1:0]  status;
    logic        seed_write;
    logic        seed_clk;

    assign seed_write = write & (access_address == ADDRESS_SEED);

    always_ff @(posedge clk) begin
        if (reset) begin
            control_mode <= '0;
            rate         <= '0;
            status       <= '0;
        end else begin
            if (write && access_address == ADDRESS_CONTROL) begin
                control_mode <= access_write_data[1:0];
            end
            if (write && access_address == ADDRESS_RATE) begin
                rate <= access_write_data[21:0];
            end
            if (write && access_address == ADDRESS_STATUS) begin
                status <= (status & ~access_write_data[1:0]) | status_event;
            end else begin
                status <= status | status_event;
            end
        end
    end

    clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (seed_write),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
        if (reset) begin
            seed <= 32'd1;
        end else begin
            seed <= access_write_data;
        end
    end

    // The load pulse comes in the write cycle itself, with the written value
    // beside it, so the load replaces the step of a word accepted then.
    logic [31:0] seed_value;

    assign seed_value       = seed_write ? access_write_data : seed;
    assign inject_mode      = control_mode;
    assign inject_threshold = rate[15:0];
    assign burst_length_m1  = rate[21:16];
    assign inject_seed_load = seed_write;
    assign inject_seed      = (seed_value == 32'd0) ? 32'd1 : seed_value;

    // Delay-line peak
    logic [7:0] delay_peak;

    always_ff @(posedge clk) begin
        if (reset) begin
            delay_peak <= '0;
        end else if (write && access_address == ADDRESS_PEAK) begin
            delay_peak <= delay_occupancy;
        end else if (delay_occupancy > delay_peak) begin
            delay_peak <= delay_occupancy;
        end
    end

    // -----------------------------------------------------------------------
    // Read
    // -----------------------------------------------------------------------
    always_comb begin
        access_read_data = '0;
        case (access_address)
            ADDRESS_ID:      access_read_data = ID_VALUE;
            ADDRESS_CONTROL: access_read_data = {30'b0, control_mode};
            ADDRESS_SEED:    access_read_data = seed;
            ADDRESS_RATE:    access_read_data = {10'b0, rate};
            ADDRESS_STATUS:  access_read_data = {30'b0, status};
            ADDRESS_PEAK:    access_read_data = {24'b0, delay_peak};
            default: begin
                for (int k = 0; k < COUNTERS; k++) begin
                    if (access_address == ADDRESS_COUNTER + 6'(k)) begin
                        access_read_data = counter[k];
                    end
                end
            end
        endcase
    end

endmodule
