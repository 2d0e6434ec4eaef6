// ---------------------------------------------------------------------------
// ingress.sv : input framing, error injector and row assembly
// ---------------------------------------------------------------------------
module ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // Stream in
    input  logic [63:0]  in_data,
    input  logic         in_valid,
    input  logic         in_start,
    output logic         in_ready,

    // Register file
    input  logic [1:0]   inject_mode,
    input  logic [15:0]  inject_threshold,
    input  logic [5:0]   burst_length_m1,
    input  logic [31:0]  inject_seed,
    input  logic         inject_seed_load,
    output logic [6:0]   injected_bits_inc,
    output logic         start_missing_event,
    output logic         start_early_event,

    // Block writer
    input  logic [9:0]   write_limit,
    output logic         row_valid,
    output logic [8:0]   row_index,
    output logic [511:0] row_data
);

    localparam logic [1:0] MODE_OFF    = 2'd0;
    localparam logic [1:0] MODE_RANDOM = 2'd1;
    localparam logic [1:0] MODE_BURST  = 2'd2;

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------
    // An accepted word waits here until the row flow lets it be taken. It
    // carries the injector settings of its own acceptance cycle, and a seed
    // load made while it waits is applied when it is taken, so the injector
    // sees words and settings in port order.
    logic        held_valid;
    logic [63:0] held_data;
    logic        held_start;
    logic [1:0]  held_mode;
    logic [15:0] held_threshold;
    logic [6:0]  held_burst_length;
    logic        held_seed_load;
    logic        seed_armed;
    logic [31:0] seed_value;
    logic        load_word;
    logic        take_ready;
    logic        take;
    logic        held_stays;
    logic        held_valid_next;
    logic        held_fresh;
    logic        take_ready_next;

    assign take            = held_valid & take_ready;
    assign held_stays      = held_valid & ~take_ready;
    assign held_valid_next = load_word ? in_valid : held_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid     <= 1'b0;
            held_fresh     <= 1'b0;
            held_seed_load <= 1'b0;
            seed_armed     <= 1'b0;
        end else begin
            held_valid     <= held_valid_next;
            held_fresh     <= load_word & in_valid;
            held_seed_load <= (load_word & in_valid | held_stays) & inject_seed_load
                            | held_stays & held_seed_load;
            seed_armed     <= ~(load_word & in_valid) & ~held_stays & inject_seed_load;
        end
        if (load_word) begin
            held_data         <= in_data;
            held_start        <= in_start;
            held_mode         <= inject_mode;
            held_threshold    <= inject_threshold;
            held_burst_length <= 7'(burst_length_m1) + 7'd1;
        end
        if (inject_seed_load) begin
            seed_value <= (inject_seed == 32'd0) ? 32'd1 : inject_seed;
        end
    end

    // in_ready drives the pin and load_word the input register enables. The
    // keep attribute stops synthesis from merging the two.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            in_ready  <= 1'b0;
            load_word <= 1'b0;
        end else begin
            in_ready  <= ~held_valid_next | take_ready_next;
            load_word <= ~held_valid_next | take_ready_next;
        end
    end

    // -----------------------------------------------------------------------
    // Framing
    // -----------------------------------------------------------------------
    // A word's framing events and injected-bit count are made in its first
    // cycle in the input register, not when it is taken, so a word that waits
    // there is reported on time. The framing state, the LFSR and the settings
    // cannot change while it waits, so both times give the same result.
    logic       in_block;
    logic [8:0] block_row;
    logic [2:0] block_word;
    logic       row_ends;
    logic       block_ends;
    logic       word_taken;
    logic [8:0] word_row;
    logic [2:0] word_index;

    assign row_ends   = block_word == 3'd7;
    assign block_ends = row_ends & (block_row == 9'd509);
    assign word_taken = take & (held_start | in_block);
    assign word_row   = block_row & {9{~held_start}};
    assign word_index = block_word & {3{~held_start}};

    always_ff @(posedge clk) begin
        if (reset) begin
            in_block            <= 1'b0;
            block_row           <= '0;
            block_word          <= '0;
            start_missing_event <= 1'b0;
            start_early_event   <= 1'b0;
        end else begin
            start_missing_event <= held_fresh & ~held_start & ~in_block;
            start_early_event   <= held_fresh & held_start & in_block;
            if (word_taken) begin
                if (held_start) begin
                    in_block   <= 1'b1;
                    block_row  <= 9'd0;
                    block_word <= 3'd1;
                end else begin
                    in_block   <= ~block_ends;
                    block_row  <= row_ends ? block_row + 1'b1 : block_row;
                    block_word <= block_word + 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Injector LFSR and event decision
    // -----------------------------------------------------------------------
    logic [31:0] lfsr;
    logic [31:0] lfsr_stepped;
    logic [6:0]  burst_end;

    assign lfsr_stepped = lfsr[0] ? ({1'b0, lfsr[31:1]} ^ 32'h80200003) : {1'b0, lfsr[31:1]};
    assign burst_end    = 7'(lfsr_stepped[21:16]) + held_burst_length;

    // A seed load replaces the step of the word it is tied to, which still
    // uses the old state for its own decision.
    always_ff @(posedge clk) begin
        if (reset) begin
            lfsr <= 32'd1;
        end else if (seed_armed || (take && held_seed_load)) begin
            lfsr <= seed_value;
        end else if (word_taken && held_mode != MODE_OFF) begin
            lfsr <= lfsr_stepped;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: taken word
    // -----------------------------------------------------------------------
    logic        word_valid;
    logic [63:0] word_data;
    logic [2:0]  word_slot;
    logic [8:0]  word_block_row;
    logic [1:0]  word_mode;
    logic        word_event;
    logic [5:0]  word_position;
    logic [6:0]  word_burst_end;
    logic [6:0]  word_burst_bits;
    logic        word_counted;
    logic        word_late;

    // word_counted marks the cycle that counts a fresh word's bits. It
    // coincides with word_valid unless the word waits to be taken; such a
    // word is taken late and masked with the burst state it was counted on.
    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid   <= 1'b0;
            word_counted <= 1'b0;
        end else begin
            word_valid   <= word_taken;
            word_counted <= held_fresh & (held_start | in_block);
        end
        word_late       <= ~held_fresh;
        word_data       <= held_data;
        word_slot       <= word_index;
        word_block_row  <= word_row;
        word_mode       <= held_mode;
        word_event      <= lfsr_stepped[15:0] < held_threshold;
        word_position   <= lfsr_stepped[21:16];
        word_burst_end  <= burst_end;
        word_burst_bits <= (burst_end > 7'd64) ? 7'd64 - 7'(lfsr_stepped[21:16]) : held_burst_length;
    end

    // -----------------------------------------------------------------------
    // Stage 2: inversion mask and row assembly
    // -----------------------------------------------------------------------
    logic [6:0]  burst_remaining;
    logic [6:0]  burst_counted;
    logic [6:0]  burst_state;
    logic        burst_running;
    logic [63:0] inject_mask;
    logic [6:0]  inject_count;
    logic [6:0]  remaining_next;

    assign burst_state   = (word_valid & word_late) ? burst_counted : burst_remaining;
    assign burst_running = burst_state != 7'd0;

    // A burst carries at most 63 bits into the next word, so a running burst
    // always ends within the word that follows its start.
    always_comb begin
        inject_mask    = '0;
        inject_count   = '0;
        remaining_next = '0;
        if (word_mode == MODE_RANDOM) begin
            if (word_event) begin
                inject_mask[word_position] = 1'b1;
                inject_count               = 7'd1;
            end
        end else if (word_mode == MODE_BURST) begin
            if (burst_running) begin
                for (int b = 0; b < 64; b++) begin
                    inject_mask[b] = 7'(b) < burst_state;
                end
                inject_count = burst_state;
            end else if (word_event) begin
                for (int b = 0; b < 64; b++) begin
                    inject_mask[b] = (6'(b) >= word_position) & (7'(b) < word_burst_end);
                end
                inject_count = word_burst_bits;
                if (word_burst_end > 7'd64) begin
                    remaining_next = word_burst_end - 7'd64;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            burst_remaining   <= '0;
            injected_bits_inc <= '0;
        end else if (word_counted) begin
            burst_remaining   <= remaining_next;
            injected_bits_inc <= inject_count;
        end else begin
            injected_bits_inc <= '0;
        end
        if (word_counted) begin
            burst_counted <= burst_remaining;
        end
    end

    for (genvar w = 0; w < 8; w++) begin : gen_slot
        logic        slot_clk;
        logic [63:0] slot;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (word_valid & (word_slot == 3'(w))),
            .test_enable (test_enable),
            .reset       (reset),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot <= word_data ^ inject_mask;
        end

        assign row_data[64*w +: 64] = slot;
    end

    // -----------------------------------------------------------------------
    // Completed row and input flow
    // -----------------------------------------------------------------------
    logic row_full;
    logic row_permitted;
    logic row_completes;
    logic row_waits;
    logic waiting_row_permitted;
    logic next_row_permitted;
    logic taken_row_ends;

    assign row_completes = word_valid & (word_slot == 3'd7);
    assign row_valid     = row_full & row_permitted;

    // A word taken now lands in its slot one cycle later. It is taken only if
    // the completed row still waiting for the writer by then is sure to be
    // written first. The limit only grows within a block, so a row permitted
    // now is written in the cycle it is offered.
    assign row_waits             = (row_full & ~row_valid) | row_completes;
    assign waiting_row_permitted = 10'(row_completes ? word_block_row : row_index) < write_limit;
    assign next_row_permitted    = 10'(block_row) < write_limit;
    assign taken_row_ends        = take & ~held_start & in_block & row_ends;
    assign take_ready_next       = row_waits ? waiting_row_permitted : (~taken_row_ends | next_row_permitted);

    always_ff @(posedge clk) begin
        if (reset) begin
            row_full      <= 1'b0;
            row_permitted <= 1'b0;
            take_ready    <= 1'b0;
        end else begin
            if (row_completes) begin
                row_full <= 1'b1;
            end else if (row_valid) begin
                row_full <= 1'b0;
            end
            row_permitted <= waiting_row_permitted;
            take_ready    <= take_ready_next;
        end
        if (row_completes) begin
            row_index <= word_block_row;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(row_completes && row_full && !row_valid))
            else $error("ingress: row completed over a row not yet written");
            assert (!(load_word && held_stays))
            else $error("ingress: word accepted over a held word");
        end
    end

endmodule
