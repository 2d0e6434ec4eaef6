// ---------------------------------------------------------------------------
// delay_line.sv : row FIFO in two 256x128 SRAMs
// ---------------------------------------------------------------------------
module delay_line #(
    parameter int ROWS  = 128,
    parameter int SLOTS = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         drain_valid,
    output logic         drain_ready,
    input  logic [511:0] drain_row,
    input  logic         front_end_ready,

    input  logic         read_credit,
    output logic         read_valid,
    output logic [127:0] read_data,

    output logic [7:0]   occupancy
);

    // -----------------------------------------------------------------------
    // Local reset
    // -----------------------------------------------------------------------
    // The core reset crosses most of the die to reach this corner, so it is
    // registered here before it fans out. The delay line enters and leaves
    // reset one cycle after the drain and the output stage around it, which
    // hold it idle in that cycle.
    logic line_reset;

    always_ff @(posedge clk) begin
        line_reset <= reset;
    end

    // A row is two entries of 256 bits, the left half first. An entry is
    // split over the two macros, ram0 holding its low 128 bits, and each
    // macro is read on its own, so one read returns two output words.

    // -----------------------------------------------------------------------
    // Row buffer
    // -----------------------------------------------------------------------
    logic         accept;
    logic [511:0] row_buffer;
    logic [1:0]   halves_left;
    logic         row_clk;
    logic [7:0]   held_rows;
    logic         held_full;

    assign drain_ready = front_end_ready & (halves_left == 2'd0) & ~held_full;
    assign accept      = drain_valid & drain_ready;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .reset       (line_reset),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_buffer <= drain_row;
    end

    // -----------------------------------------------------------------------
    // Port arbitration
    // -----------------------------------------------------------------------
    // Reads win over writes. Reads are paced by the output stage's credits,
    // at most one in two cycles on average, so a row's two writes always
    // find free cycles well within the drain's eight.
    logic [7:0]        write_entry;
    logic [7:0]        read_entry;
    logic              read_macro;
    logic [8:0]        stored_entries;
    logic [$clog2(SLOTS+1)-1:0] credits;
    logic              read_go;
    logic              write_go;
    logic              row_released;

    assign read_go      = (stored_entries != 9'd0) & ((credits != '0) | read_credit);
    assign write_go     = (halves_left != 2'd0) & ~read_go;
    assign row_released = read_go & read_macro & read_entry[0];

    always_ff @(posedge clk) begin
        if (line_reset) begin
            halves_left    <= '0;
            held_rows      <= '0;
            held_full      <= 1'b0;
            write_entry    <= '0;
            read_entry     <= '0;
            read_macro     <= 1'b0;
            stored_entries <= '0;
            credits        <= ($clog2(SLOTS+1))'(SLOTS);
        end else begin
            if (accept) begin
                halves_left <= 2'd2;
            end else if (write_go) begin
                halves_left <= halves_left - 2'd1;
            end

            held_rows <= held_rows + {7'b0, accept} - {7'b0, row_released};
            if (accept && !row_released) begin
                held_full <= (held_rows == 8'(ROWS - 1));
            end else if (row_released && !accept) begin
                held_full <= 1'b0;
            end

            if (write_go) begin
                write_entry <= write_entry + 8'd1;
            end

            if (read_go) begin
                read_macro <= ~read_macro;
                if (read_macro) begin
                    read_entry <= read_entry + 8'd1;
                end
            end

            stored_entries <= stored_entries + {8'b0, write_go} - {8'b0, read_go & read_macro};
            credits        <= credits + read_credit - read_go;
        end
    end

    // -----------------------------------------------------------------------
    // Macro command registers
    // -----------------------------------------------------------------------
    logic         command_read0;
    logic         command_read1;
    logic         command_write;
    logic [7:0]   command_address;
    logic [255:0] command_data;
    logic         command_clk;

    always_ff @(posedge clk) begin
        if (line_reset) begin
            command_read0 <= 1'b0;
            command_read1 <= 1'b0;
            command_write <= 1'b0;
        end else begin
            command_read0 <= read_go & ~read_macro;
            command_read1 <= read_go & read_macro;
            command_write <= write_go;
        end
        command_address <= read_go ? read_entry : write_entry;
    end

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (write_go),
        .test_enable (test_enable),
        .reset       (line_reset),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_data <= (halves_left == 2'd2) ? row_buffer[255:0] : row_buffer[511:256];
    end

    // -----------------------------------------------------------------------
    // Macros
    // -----------------------------------------------------------------------
    logic [127:0] ram0_data;
    logic [127:0] ram1_data;

    ram_256x128 u_delay_ram0 (
        .clk     (clk),
        .rd_en   (command_read0),
        .rd_addr (command_address),
        .wr_en   (command_write),
        .wr_addr (command_address),
        .wr_data (command_data[127:0]),
        .rd_data (ram0_data)
    );

    ram_256x128 u_delay_ram1 (
        .clk     (clk),
        .rd_en   (command_read1),
        .rd_addr (command_address),
        .wr_en   (command_write),
        .wr_addr (command_address),
        .wr_data (command_data[255:128]),
        .rd_data (ram1_data)
    );

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------
    logic [1:0] return_valid;
    logic [1:0] return_macro;

    always_ff @(posedge clk) begin
        if (line_reset) begin
            return_valid <= '0;
        end else begin
            return_valid <= {return_valid[0], command_read0 | command_read1};
        end
        return_macro <= {return_macro[0], command_read1};
    end

    assign read_valid = return_valid[1];
    assign read_data  = return_macro[1] ? ram1_data : ram0_data;
    assign occupancy  = held_rows;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!line_reset) begin
            assert (!(accept && held_rows >= 8'(ROWS)))
            else $error("delay_line: row written to a full delay line");
            assert (!(write_go && stored_entries >= 9'(2 * ROWS)))
            else $error("delay_line: entry written over an unread entry");
        end
    end

endmodule
