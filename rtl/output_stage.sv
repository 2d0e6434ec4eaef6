// ---------------------------------------------------------------------------
// output_stage.sv : corrected block words to out_data
// ---------------------------------------------------------------------------
module output_stage
    import willet_pkg::*;
#(
    parameter int SLOTS            = 4,
    parameter int CORRECTION_DEPTH = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         read_valid,
    input  logic [127:0] read_data,
    output logic         read_credit,

    input  logic         corr_valid,
    output logic         corr_ready,
    input  logic         corr_header,
    input  logic [3:0]   corr_codeword,
    input  logic         corr_fail,
    input  logic [5:0]   corr_count,
    input  logic [10:0]  corr_position,
    input  logic [10:0]  corr_value,

    output logic [63:0]  out_data,
    output logic         out_valid,
    output logic         out_start,
    output logic         out_uncorrectable,
    input  logic         out_ready,

    output logic         block_done
);

    // Corrections are located by information bit number n = 502 r + c. The
    // words of rows 0..499 tile that numbering without gaps, word 7 of a row
    // holding 54 information bits, so a symbol that runs past the end of a
    // word always continues at bit 0 of the next word.

    localparam int LAST_ROW      = MATRIX_ROWS - 1;
    localparam int LAST_INFO_ROW = INFO_ROWS - 1;
    localparam int CODED_BITS    = RS_CODEWORDS * RS_CODEWORD_BITS;
    localparam int ROW_TAIL_BITS = INFO_COLUMNS % 64;
    localparam int LAST_TAIL     = CODED_BITS - LAST_INFO_ROW * INFO_COLUMNS - 6 * 64;
    localparam int CREDIT_BITS   = $clog2(CORRECTION_DEPTH + 1);
    localparam int SLOT_BITS     = $clog2(SLOTS);

    typedef logic [17:0] bit_number_t;

    // Tables are flat vectors of 18-bit fields, for the simulators that take
    // no packed array parameters.
    function automatic logic [13*18-1:0] codeword_starts();
        logic [13*18-1:0] starts;
        for (int k = 0; k <= RS_CODEWORDS; k++) begin
            starts[k*18 +: 18] = 18'(k * RS_CODEWORD_BITS);
        end
        return starts;
    endfunction

    // n of symbol i = 1900 - j of codeword k is 20911 k + 20900 - 11 j
    function automatic logic [12*18-1:0] entry_bases();
        logic [12*18-1:0] bases;
        for (int k = 0; k < RS_CODEWORDS; k++) begin
            bases[k*18 +: 18] = 18'(k * RS_CODEWORD_BITS + (RS_N - 1) * RS_SYMBOL_BITS);
        end
        return bases;
    endfunction

    localparam logic [13*18-1:0] CODEWORD_START = codeword_starts();
    localparam logic [12*18-1:0] ENTRY_BASE     = entry_bases();

    function automatic logic [6:0] word_length(input logic [8:0] row, input logic [2:0] word);
        if (row < 9'(LAST_INFO_ROW)) begin
            return (word == 3'd7) ? 7'(ROW_TAIL_BITS) : 7'd64;
        end else if (row == 9'(LAST_INFO_ROW)) begin
            if (word < 3'd6) begin
                return 7'd64;
            end
            return (word == 3'd6) ? 7'(LAST_TAIL) : 7'd0;
        end
        return 7'd0;
    endfunction

    // -----------------------------------------------------------------------
    // Correction intake
    // -----------------------------------------------------------------------
    typedef struct packed {
        logic        header;
        logic        fail;
        logic [5:0]  count;
        bit_number_t position;
        logic [10:0] value;
    } correction_t;

    logic                   accept;
    logic                   correction_pop;
    logic [CREDIT_BITS-1:0] reserved;

    assign corr_ready = (reserved != CREDIT_BITS'(CORRECTION_DEPTH));
    assign accept     = corr_valid & corr_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + CREDIT_BITS'(accept) - CREDIT_BITS'(correction_pop);
        end
    end

    // Stage 1: beat
    logic        intake_valid;
    logic        intake_header;
    logic        intake_fail;
    logic [5:0]  intake_count;
    logic [3:0]  intake_codeword;
    logic [10:0] intake_degree;
    logic [10:0] intake_value;
    logic [3:0]  entry_codeword;

    always_ff @(posedge clk) begin
        if (reset) begin
            intake_valid   <= 1'b0;
            entry_codeword <= '0;
        end else begin
            intake_valid <= accept;
            if (accept && corr_header) begin
                entry_codeword <= corr_codeword;
            end
        end
        intake_header   <= corr_header;
        intake_fail     <= corr_fail;
        intake_count    <= corr_count;
        intake_codeword <= corr_header ? corr_codeword : entry_codeword;
        intake_degree   <= corr_position;
        intake_value    <= corr_value;
    end

    // Stage 2: bit number
    logic        scaled_valid;
    correction_t scaled;
    logic [14:0] intake_offset;

    assign intake_offset = {intake_degree, 3'b0} + {3'b0, intake_degree, 1'b0} + {4'b0, intake_degree};

    always_ff @(posedge clk) begin
        if (reset) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= intake_valid;
        end
        scaled.header   <= intake_header;
        scaled.fail     <= intake_fail;
        scaled.count    <= intake_count;
        scaled.position <= ENTRY_BASE[intake_codeword * 18 +: 18] - {3'b0, intake_offset};
        scaled.value    <= intake_value;
    end

    // Stage 3: into the queue
    correction_t located;

    assign located = scaled;

    correction_t            queue [CORRECTION_DEPTH];
    logic [CREDIT_BITS-1:0] queue_count;
    logic [CREDIT_BITS-1:0] queue_after_pop;
    logic                   head_valid;
    logic                   head_valid_next;
    correction_t            head;

    assign head            = queue[0];
    assign queue_after_pop = queue_count - CREDIT_BITS'(correction_pop);
    assign head_valid_next = (queue_after_pop != '0) | scaled_valid;

    // head_valid is kept as a register beside the count, because the word
    // load decision cannot wait for a compare on the count.
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= '0;
            head_valid  <= 1'b0;
        end else begin
            queue_count <= queue_after_pop + CREDIT_BITS'(scaled_valid);
            head_valid  <= head_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < CORRECTION_DEPTH; e++) begin
            if (scaled_valid && queue_after_pop == CREDIT_BITS'(e)) begin
                queue[e] <= located;
            end else if (correction_pop && e < CORRECTION_DEPTH - 1) begin
                queue[e] <= queue[(e + 1) % CORRECTION_DEPTH];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Row slots
    // -----------------------------------------------------------------------
    logic [127:0]               slot_data [SLOTS];
    logic [SLOT_BITS-1:0]       slot_write_index;
    logic [SLOT_BITS-1:0]       slot_read_index;
    logic                       word_half;
    logic [$clog2(SLOTS+1)-1:0] slot_count;
    logic [$clog2(SLOTS+1)-1:0] slot_count_next;
    logic                       slot_consume;
    logic                       word_available;
    logic [63:0]                slot_word;
    logic                       x_load;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic slot_load;
        logic slot_clk;

        assign slot_load = read_valid & (slot_write_index == SLOT_BITS'(s));

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_load),
            .test_enable (test_enable),
            .reset       (reset),
            .gated_clk   (slot_clk)
        );

        logic [127:0] data;

        always_ff @(posedge slot_clk) begin
            data <= read_data;
        end

        assign slot_data[s] = data;
    end

    assign slot_consume   = x_load & word_half;
    assign word_available = (slot_count != '0);
    assign slot_word      = word_half ? slot_data[slot_read_index][127:64] : slot_data[slot_read_index][63:0];
    assign slot_count_next = slot_count + read_valid - slot_consume;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_write_index <= '0;
            slot_read_index  <= '0;
            word_half        <= 1'b0;
            slot_count       <= '0;
            read_credit      <= 1'b0;
        end else begin
            if (read_valid) begin
                slot_write_index <= slot_write_index + SLOT_BITS'(1);
            end
            if (x_load) begin
                word_half <= ~word_half;
            end
            if (slot_consume) begin
                slot_read_index <= slot_read_index + SLOT_BITS'(1);
            end
            slot_count  <= slot_count_next;
            read_credit <= slot_consume;
        end
    end

    // -----------------------------------------------------------------------
    // Word position
    // -----------------------------------------------------------------------
    logic [8:0]  next_row;
    logic [2:0]  next_word;
    bit_number_t next_start;
    bit_number_t next_end;
    logic        next_first;
    logic        next_last;
    logic [6:0]  next_length;
    logic [8:0]  after_row;
    logic [2:0]  after_word;

    always_comb begin
        after_word = next_word + 3'd1;
        after_row  = next_row;
        if (next_word == 3'd7) begin
            after_row = (next_row == 9'(LAST_ROW)) ? 9'd0 : next_row + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            next_row    <= '0;
            next_word   <= '0;
            next_start  <= '0;
            next_end    <= 18'd64;
            next_length <= 7'd64;
            next_first  <= 1'b1;
            next_last   <= 1'b0;
        end else if (x_load) begin
            next_row    <= after_row;
            next_word   <= after_word;
            next_start  <= next_last ? 18'd0 : next_end;
            next_end    <= (next_last ? 18'd0 : next_end) + 18'(word_length(after_row, after_word));
            next_length <= word_length(after_row, after_word);
            next_first  <= next_last;
            next_last   <= (after_row == 9'(LAST_ROW)) & (after_word == 3'd7);
        end
    end

    // -----------------------------------------------------------------------
    // Word under correction
    // -----------------------------------------------------------------------
    logic        x_valid;
    logic        x_valid_next;
    logic [63:0] x_data;
    logic [63:0] x_loaded;
    logic [3:0]  data_load;
    bit_number_t x_start;
    bit_number_t x_end;
    logic [6:0]  x_length;
    logic        x_first;
    logic        x_last;
    logic        x_fail;

    // Verdicts of the current block
    logic [3:0]  verdicts;
    bit_number_t boundary;
    logic [5:0]  remaining;
    logic        remaining_open;
    logic        remaining_open_next;
    logic        fail_last;
    logic        x_has_bits;
    logic        x_has_bits_next;

    logic        x_info;
    logic        head_inside;
    logic        header_needed;
    logic        apply;
    logic        take_header;
    logic        word_done;
    logic        complete;
    logic        output_full;

    function automatic logic word_finished(
        input logic valid,
        input logic has_bits,
        input logic open,
        input logic head_ready,
        input logic head_within,
        input logic header_due
    );
        return valid & (~has_bits | (open ? head_ready & ~head_within : ~header_due));
    endfunction

    assign x_info = x_valid & x_has_bits;

    always_comb begin
        apply       = 1'b0;
        take_header = 1'b0;
        if (x_info && remaining_open) begin
            apply = head_valid & head_inside;
        end else if (x_info) begin
            take_header = header_needed & head_valid;
        end
    end

    assign word_done      = word_finished(x_valid, x_has_bits, remaining_open, head_valid, head_inside, header_needed);
    assign complete       = word_done & ~output_full;
    assign correction_pop = apply | take_header;

    // Compares for the next cycle
    // Both compares are registered. Every head, word end and boundary the
    // next cycle can hold is compared here from registers, and the decisions
    // of this cycle only pick a result.
    bit_number_t second_position;
    bit_number_t following_boundary;
    logic        located_in_word;
    logic        located_in_next_word;
    logic        head_in_word;
    logic        head_in_next_word;
    logic        second_in_word;
    logic        second_in_next_word;
    logic        boundary_in_word;
    logic        boundary_in_next_word;
    logic        following_in_word;
    logic        following_in_next_word;
    logic        verdicts_open;
    logic        following_open;
    logic        head_inside_next;
    logic        header_needed_next;

    assign second_position    = queue[1].position;
    assign following_boundary = CODEWORD_START[(verdicts + 4'd1) * 18 +: 18];

    assign located_in_word        = located.position < x_end;
    assign located_in_next_word   = located.position < next_end;
    assign head_in_word           = head.position < x_end;
    assign head_in_next_word      = head.position < next_end;
    assign second_in_word         = second_position < x_end;
    assign second_in_next_word    = second_position < next_end;
    assign boundary_in_word       = boundary < x_end;
    assign boundary_in_next_word  = boundary < next_end;
    assign following_in_word      = following_boundary < x_end;
    assign following_in_next_word = following_boundary < next_end;
    assign verdicts_open          = verdicts != 4'(RS_CODEWORDS);
    assign following_open         = verdicts != 4'(RS_CODEWORDS - 1);

    always_comb begin
        if (queue_after_pop == '0) begin
            head_inside_next = x_load ? located_in_next_word : located_in_word;
        end else if (correction_pop) begin
            head_inside_next = x_load ? second_in_next_word : second_in_word;
        end else begin
            head_inside_next = x_load ? head_in_next_word : head_in_word;
        end
        if (take_header) begin
            header_needed_next = following_open & (x_load ? following_in_next_word : following_in_word);
        end else if (complete && x_last) begin
            // A new block starts with no verdicts
            header_needed_next = 1'b1;
        end else begin
            header_needed_next = verdicts_open & (x_load ? boundary_in_next_word : boundary_in_word);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_inside   <= 1'b0;
            header_needed <= 1'b0;
        end else begin
            head_inside   <= head_inside_next;
            header_needed <= header_needed_next;
        end
    end

    // Apply stage: the symbol is placed one cycle after its decision, and a
    // word leaving in that cycle takes the placed bits on the way out.
    logic        apply_valid;
    logic [5:0]  apply_offset;
    logic [10:0] apply_bits;
    logic [73:0] apply_spread;
    logic [63:0] apply_mask;
    logic [9:0]  apply_carry;
    logic [63:0] length_mask;
    logic [63:0] x_corrected;
    logic [9:0]  carry;
    logic [9:0]  carry_total;

    // Stream order puts the most significant bit of the value first.
    logic [10:0] head_value;
    logic [10:0] head_value_reversed;

    assign head_value = head.value;

    always_comb begin
        for (int t = 0; t < RS_SYMBOL_BITS; t++) begin
            head_value_reversed[t] = head_value[10 - t];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= apply;
        end
        apply_offset <= head.position[5:0] - x_start[5:0];
        apply_bits   <= head_value_reversed;
    end

    always_comb begin
        apply_spread = 74'(apply_bits) << apply_offset;
        case (x_length)
            7'(ROW_TAIL_BITS): begin
                length_mask = (64'd1 << ROW_TAIL_BITS) - 64'd1;
                apply_carry = apply_spread[ROW_TAIL_BITS +: 10];
            end
            7'(LAST_TAIL): begin
                length_mask = (64'd1 << LAST_TAIL) - 64'd1;
                apply_carry = apply_spread[LAST_TAIL +: 10];
            end
            default: begin
                length_mask = '1;
                apply_carry = apply_spread[64 +: 10];
            end
        endcase
        apply_mask  = apply_valid ? (apply_spread[63:0] & length_mask) : 64'd0;
        x_corrected = x_data ^ apply_mask;
        carry_total = carry ^ (apply_valid ? apply_carry : 10'd0);
    end

    logic x_fail_start;

    assign x_fail_start    = ~next_first & (next_length != 7'd0) & fail_last & (next_start < boundary);
    assign x_valid_next    = x_load | (x_valid & ~complete);
    assign x_has_bits_next = x_load ? (next_length != 7'd0) : x_has_bits;
    assign x_loaded        = slot_word ^ {54'b0, carry_total};

    always_ff @(posedge clk) begin
        if (reset) begin
            x_valid <= 1'b0;
            carry   <= '0;
        end else begin
            x_valid <= x_valid_next;
            carry   <= x_load ? 10'd0 : carry_total;
        end

        // Quarters, one load copy each
        for (int q = 0; q < 4; q++) begin
            x_data[q*16 +: 16] <= data_load[q] ? x_loaded[q*16 +: 16] : x_corrected[q*16 +: 16];
        end

        x_has_bits <= x_has_bits_next;
        if (x_load) begin
            x_start  <= next_start;
            x_end    <= next_end;
            x_length <= next_length;
            x_first  <= next_first;
            x_last   <= next_last;
            x_fail   <= x_fail_start;
        end else if (take_header) begin
            x_fail <= x_fail | head.fail;
        end
    end

    // remaining_open mirrors remaining != 0 for the same reason as
    // head_valid.
    always_comb begin
        if (take_header) begin
            remaining_open_next = head.count != 6'd0;
        end else if (apply) begin
            remaining_open_next = remaining != 6'd1;
        end else begin
            remaining_open_next = remaining_open;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining_open <= 1'b0;
        end else begin
            remaining_open <= remaining_open_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            verdicts  <= '0;
            boundary  <= '0;
            remaining <= '0;
            fail_last <= 1'b0;
        end else if (take_header) begin
            verdicts  <= verdicts + 4'd1;
            boundary  <= CODEWORD_START[(verdicts + 4'd1) * 18 +: 18];
            remaining <= head.count;
            fail_last <= head.fail;
        end else if (apply) begin
            remaining <= remaining - 6'd1;
        end else if (complete && x_last) begin
            verdicts  <= '0;
            boundary  <= '0;
            fail_last <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Output queue
    // -----------------------------------------------------------------------
    // Entry 0 drives the pins, so out_ready only steers the queue.
    typedef struct packed {
        logic [63:0] data;
        logic        start;
        logic        uncorrectable;
        logic        last;
    } word_t;

    word_t      out_head;
    word_t      out_second;
    word_t      out_in;
    logic [1:0] out_count;
    logic [1:0] out_after_pop;
    logic       out_pop;

    assign out_in.data          = x_corrected;
    assign out_in.start         = x_first;
    assign out_in.uncorrectable = x_fail;
    assign out_in.last          = x_last;

    assign output_full   = (out_count == 2'd2);
    assign out_pop       = out_valid & out_ready;
    assign out_after_pop = out_count - {1'b0, out_pop};

    always_ff @(posedge clk) begin
        if (reset) begin
            out_count  <= '0;
            out_valid  <= 1'b0;
            block_done <= 1'b0;
        end else begin
            out_count  <= out_after_pop + {1'b0, complete};
            out_valid  <= (out_after_pop != 2'd0) | complete;
            block_done <= out_pop & out_head.last;
        end
    end

    always_ff @(posedge clk) begin
        if (complete && out_after_pop == 2'd0) begin
            out_head <= out_in;
        end else if (out_pop && out_count == 2'd2) begin
            out_head <= out_second;
        end
        if (complete && out_after_pop != 2'd0) begin
            out_second <= out_in;
        end
    end

    // The flags are qualified so that they are known from reset on.
    assign out_data          = out_head.data;
    assign out_start         = out_valid & out_head.start;
    assign out_uncorrectable = out_valid & out_head.uncorrectable;

    // -----------------------------------------------------------------------
    // Load decision
    // -----------------------------------------------------------------------
    // x_load is a register. Its input is the load rule applied to the state
    // the other registers take at the same edge. out_ready comes late from
    // the pin, so it only picks between two precomputed results.
    logic word_available_next;
    logic word_done_next;
    logic full_held;
    logic full_popped;
    logic load_held;
    logic load_popped;
    logic x_load_next;

    assign word_available_next = (slot_count_next != '0);
    assign word_done_next      = word_finished(x_valid_next, x_has_bits_next, remaining_open_next,
                                               head_valid_next, head_inside_next, header_needed_next);

    assign full_held   = (out_count + {1'b0, complete}) == 2'd2;
    assign full_popped = (out_count - {1'b0, out_valid} + {1'b0, complete}) == 2'd2;
    assign load_held   = word_available_next & (~x_valid_next | (word_done_next & ~full_held));
    assign load_popped = word_available_next & (~x_valid_next | (word_done_next & ~full_popped));
    assign x_load_next = out_ready ? load_popped : load_held;

    always_ff @(posedge clk) begin
        if (reset) begin
            x_load <= 1'b0;
        end else begin
            x_load <= x_load_next;
        end
    end

    // Each quarter of x_data has a copy of x_load in a block of its own. The
    // keep attribute stops synthesis from merging the copies, which it does
    // even within one kept register.
    for (genvar q = 0; q < 4; q++) begin : g_load_copy
        logic load;

        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                load <= 1'b0;
            end else begin
                load <= x_load_next;
            end
        end

        assign data_load[q] = load;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(apply && head.header))
            else $error("output_stage: header where an entry was due");
            assert (!(take_header && !head.header))
            else $error("output_stage: entry where a header was due");
            assert (!(apply && head.position < x_start))
            else $error("output_stage: correction behind the current word");
            assert (!(complete && x_last && remaining != 6'd0))
            else $error("output_stage: block ended with corrections left");
            assert (x_load == (word_available & (~x_valid | complete)))
            else $error("output_stage: registered load differs from the load rule");
            assert (data_load == {4{x_load}})
            else $error("output_stage: load copies differ");
        end
    end

endmodule
