// ---------------------------------------------------------------------------
// drain.sv : finished bank read-out and erasure marks
// ---------------------------------------------------------------------------
module drain (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // Bank sequencer
    input  logic         start,
    output logic         busy,

    // Fail flags of the iteration engine
    input  logic [509:0] row_fail_flags,
    input  logic [511:0] column_fail_flags,

    // Block memory
    output logic         read_valid,
    output logic [8:0]   read_row,
    input  logic         read_grant,
    input  logic [511:0] read_data,

    // Block writer
    output logic         reading,
    output logic [9:0]   rows_read,

    // RS front end
    output logic         drain_valid,
    input  logic         drain_ready,
    output logic [511:0] drain_row,
    output logic [8:0]   drain_row_index,
    output logic [501:0] drain_erase,
    output logic         drain_first
);

    localparam int ROWS       = 510;
    localparam int FLAG_ROWS  = 500;
    localparam int ROW_PERIOD = 8;

    // A read is requested this many cycles after a row moves, so that the next
    // row is offered no earlier than ROW_PERIOD cycles after it.
    localparam int REQUEST_GAP = ROW_PERIOD - 4;

    logic       in_flight_grant;
    logic       in_flight_load;
    logic [8:0] in_flight_row;
    logic [3:0] gap;
    logic       row_moves;
    logic       load;

    assign row_moves = drain_valid & drain_ready;
    assign load      = in_flight_load;
    assign reading   = busy & (rows_read < 10'(ROWS));
    assign read_row  = rows_read[8:0];

    // -----------------------------------------------------------------------
    // Read requests
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            busy            <= 1'b0;
            read_valid      <= 1'b0;
            rows_read       <= '0;
            in_flight_grant <= 1'b0;
            in_flight_load  <= 1'b0;
            gap             <= 4'(REQUEST_GAP);
        end else begin
            if (start) begin
                busy      <= 1'b1;
                rows_read <= '0;
            end

            if (read_valid && read_grant) begin
                read_valid <= 1'b0;
                rows_read  <= rows_read + 1'b1;
            end else if (reading && !read_valid && !in_flight_grant && !in_flight_load
                         && !drain_valid && gap >= 4'(REQUEST_GAP)) begin
                read_valid <= 1'b1;
            end

            in_flight_grant <= read_valid & read_grant;
            in_flight_load  <= in_flight_grant;

            if (row_moves) begin
                gap <= 4'd1;
            end else if (gap != 4'd15) begin
                gap <= gap + 1'b1;
            end

            if (row_moves && drain_row_index == 9'(ROWS - 1)) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid && read_grant) begin
            in_flight_row <= read_row;
        end
    end

    // -----------------------------------------------------------------------
    // Flags taken over at the start
    // -----------------------------------------------------------------------
    logic                 row_flag_clk;
    logic                 column_flag_clk;
    logic [FLAG_ROWS-1:0] row_flags;
    logic [501:0]         column_flags;

    clock_gate u_row_flag_gate (
        .clk         (clk),
        .enable      (start | load),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (row_flag_clk)
    );

    clock_gate u_column_flag_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (column_flag_clk)
    );

    // The row flags shift by one row per load, and rows 500 to 509 see zeros.
    always_ff @(posedge row_flag_clk) begin
        if (start) begin
            row_flags <= row_fail_flags[FLAG_ROWS-1:0];
        end else begin
            row_flags <= {1'b0, row_flags[FLAG_ROWS-1:1]};
        end
    end

    always_ff @(posedge column_flag_clk) begin
        column_flags <= column_fail_flags[501:0];
    end

    // -----------------------------------------------------------------------
    // Output row
    // -----------------------------------------------------------------------
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        drain_row       <= read_data;
        drain_row_index <= in_flight_row;
        drain_first     <= in_flight_row == 9'd0;
        drain_erase     <= column_flags & {502{row_flags[0]}};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_valid <= 1'b0;
        end else if (load) begin
            drain_valid <= 1'b1;
        end else if (row_moves) begin
            drain_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(load && drain_valid))
            else $error("drain: row loaded over a row not yet taken");
        end
    end

endmodule
