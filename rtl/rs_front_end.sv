// ---------------------------------------------------------------------------
// rs_front_end.sv : RS syndromes and erasure locators per codeword
// ---------------------------------------------------------------------------
module rs_front_end
    import willet_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         drain_valid,
    input  logic         drain_ready,
    input  logic [511:0] drain_row,
    input  logic [8:0]   drain_row_index,
    input  logic [501:0] drain_erase,
    input  logic         drain_first,
    output logic         front_end_ready,

    output logic         synd_valid,
    input  logic         synd_ready,
    output logic [3:0]   synd_codeword,
    output logic [505:0] syndromes,
    output logic [5:0]   erasure_count,
    output logic         erasure_overflow,
    output logic [505:0] erasure_locators
);

    localparam int GROUP_SYMBOLS  = 6;
    localparam int GROUP_BITS     = GROUP_SYMBOLS * RS_SYMBOL_BITS;
    localparam int LEAD_BITS      = GROUP_BITS - RS_SYMBOL_BITS;
    localparam int LAST_GROUP     = (RS_N + 1) / GROUP_SYMBOLS - 1;
    localparam int CHUNK_BITS     = 64;
    localparam int BUFFER_BITS    = GROUP_BITS + CHUNK_BITS;
    localparam int LAST_INFO_ROW  = INFO_ROWS - 1;
    localparam int LAST_ROW_BITS  = RS_CODEWORDS * RS_CODEWORD_BITS - LAST_INFO_ROW * INFO_COLUMNS;
    localparam int LAST_ROW_CHUNK = LAST_ROW_BITS / CHUNK_BITS;
    localparam int MAX_MARKS      = RS_PARITY;

    // The first group of a codeword carries a zero symbol ahead of symbol 0,
    // because 1901 symbols are one short of 317 groups of six.
    localparam gf11_t FIRST_LOCATOR = gf11_pow_alpha(RS_N);
    localparam gf11_t LOCATOR_STEP  = gf11_pow_alpha(-GROUP_SYMBOLS);

    // -----------------------------------------------------------------------
    // Row register
    // -----------------------------------------------------------------------
    logic         row_accept;
    logic         row_load;
    logic         row_clk;
    logic         row_valid;
    logic         row_last;
    logic [501:0] row_data;
    logic [501:0] row_erase;

    assign row_accept = drain_valid & drain_ready;
    assign row_load   = row_accept & (drain_row_index < 9'(INFO_ROWS));

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_data  <= drain_row[501:0];
        row_erase <= drain_erase;
    end

    // -----------------------------------------------------------------------
    // Chunk register
    // -----------------------------------------------------------------------
    // The chunk to append next is held in flops, chunk 0 taken straight from
    // the drain and the others from the row register one append ahead.
    logic [2:0]   chunk_index;
    logic [63:0]  chunk_data;
    logic [63:0]  chunk_erase;
    logic [6:0]   chunk_length;
    logic         chunk_last;
    logic         append;

    logic [2:0]   next_index;
    logic         next_row_last;
    logic [511:0] row_data_wide;
    logic [511:0] row_erase_wide;
    logic [63:0]  next_data;
    logic [63:0]  next_erase;
    logic [63:0]  next_keep;
    logic [6:0]   next_length;
    logic         next_last;

    assign row_data_wide  = {10'b0, row_data};
    assign row_erase_wide = {10'b0, row_erase};

    // The 68 pad bits of row 499 belong to no codeword and are never fed in.
    always_comb begin
        if (row_load) begin
            next_index    = '0;
            next_row_last = (drain_row_index == 9'(LAST_INFO_ROW));
            next_data     = drain_row[63:0];
            next_erase    = drain_erase[63:0];
        end else begin
            next_index    = chunk_index + 3'd1;
            next_row_last = row_last;
            next_data     = row_data_wide[next_index * CHUNK_BITS +: CHUNK_BITS];
            next_erase    = row_erase_wide[next_index * CHUNK_BITS +: CHUNK_BITS];
        end

        next_keep   = '1;
        next_length = 7'd64;
        next_last   = (next_index == 3'd7);
        if (next_row_last) begin
            next_last = (next_index == 3'(LAST_ROW_CHUNK));
            if (next_index == 3'(LAST_ROW_CHUNK)) begin
                next_keep   = (64'd1 << (LAST_ROW_BITS % CHUNK_BITS)) - 64'd1;
                next_length = 7'(LAST_ROW_BITS % CHUNK_BITS);
            end
        end else if (next_index == 3'd7) begin
            next_length = 7'(INFO_COLUMNS % CHUNK_BITS);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else if (row_load) begin
            row_valid <= 1'b1;
        end else if (append && chunk_last) begin
            row_valid <= 1'b0;
        end

        if (row_load || append) begin
            chunk_index  <= next_index;
            row_last     <= next_row_last;
            chunk_data   <= next_data & next_keep;
            chunk_erase  <= next_erase & next_keep;
            chunk_length <= next_length;
            chunk_last   <= next_last;
        end
    end

    assign front_end_ready = ~row_valid | (append & chunk_last);

    // -----------------------------------------------------------------------
    // Bit buffer
    // -----------------------------------------------------------------------
    // Whether a group leaves in a cycle, and where the chunk lands, are both
    // decided one cycle ahead, so the placing shifter is steered from flops.
    // place_at is the buffer count less the group leaving in this cycle.
    logic [BUFFER_BITS-1:0] buffer_data;
    logic [BUFFER_BITS-1:0] buffer_erase;
    logic                   take;
    logic [7:0]             place_at;
    logic                   room;
    logic                   group_first;
    logic                   group_last;
    logic [1:0]             queue_count;

    logic                   next_first;
    logic                   next_take;
    logic [9:0]             count_after;
    logic [9:0]             less_lead;
    logic [9:0]             less_group;
    logic [9:0]             less_room;
    logic [9:0]             less_lead_room;

    // Each sum is formed with and without the chunk, and append picks one
    // at the end, so the adders start from flops.
    function automatic logic [9:0] offset_sum(input logic [7:0] at, input logic [6:0] length,
                                              input logic with_chunk, input int offset);
        logic [9:0] without_chunk;
        logic [9:0] including_chunk;
        without_chunk   = 10'(at) - 10'(offset);
        including_chunk = 10'(at) + 10'(length) - 10'(offset);
        return with_chunk ? including_chunk : without_chunk;
    endfunction

    assign append = row_valid & room;

    always_comb begin
        count_after    = offset_sum(place_at, chunk_length, append, 0);
        less_lead      = offset_sum(place_at, chunk_length, append, LEAD_BITS);
        less_group     = offset_sum(place_at, chunk_length, append, GROUP_BITS);
        less_room      = offset_sum(place_at, chunk_length, append, GROUP_BITS + 1);
        less_lead_room = offset_sum(place_at, chunk_length, append, LEAD_BITS + GROUP_BITS + 1);

        // The queue has three places, and one taken group can arrive while
        // the next decision is made, so two in use or in flight is the limit.
        next_first = take ? group_last : group_first;
        next_take  = (next_first ? ~less_lead[9] : ~less_group[9])
                   & ({1'b0, queue_count} + {1'b0, take} <= 3'd2);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            take     <= 1'b0;
            place_at <= '0;
            room     <= 1'b1;
        end else begin
            take <= next_take;
            if (!next_take) begin
                place_at <= count_after[7:0];
                room     <= less_room[9];
            end else if (next_first) begin
                place_at <= less_lead[7:0];
                room     <= less_lead_room[9];
            end else begin
                place_at <= less_group[7:0];
                room     <= 1'b1;
            end
        end
    end

    // Shift out and place
    logic [BUFFER_BITS-1:0] kept_data;
    logic [BUFFER_BITS-1:0] kept_erase;
    logic [BUFFER_BITS-1:0] placed_data;
    logic [BUFFER_BITS-1:0] placed_erase;

    always_comb begin
        if (!take) begin
            kept_data  = buffer_data;
            kept_erase = buffer_erase;
        end else if (group_first) begin
            kept_data  = buffer_data >> LEAD_BITS;
            kept_erase = buffer_erase >> LEAD_BITS;
        end else begin
            kept_data  = buffer_data >> GROUP_BITS;
            kept_erase = buffer_erase >> GROUP_BITS;
        end
        placed_data  = BUFFER_BITS'(chunk_data & {64{append}}) << place_at;
        placed_erase = BUFFER_BITS'(chunk_erase & {64{append}}) << place_at;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_data  <= '0;
            buffer_erase <= '0;
        end else begin
            buffer_data  <= kept_data | placed_data;
            buffer_erase <= kept_erase | placed_erase;
        end
    end

    // -----------------------------------------------------------------------
    // Group extraction
    // -----------------------------------------------------------------------
    logic [GROUP_BITS-1:0]    take_data;
    logic [GROUP_BITS-1:0]    take_erase;
    logic [GROUP_SYMBOLS-1:0] take_marks;
    logic [8:0]               group_index;
    logic [3:0]               codeword_index;
    gf11_t                    locator_base;

    always_comb begin
        if (group_first) begin
            take_data  = {buffer_data[LEAD_BITS-1:0], 11'b0};
            take_erase = {buffer_erase[LEAD_BITS-1:0], 11'b0};
        end else begin
            take_data  = buffer_data[GROUP_BITS-1:0];
            take_erase = buffer_erase[GROUP_BITS-1:0];
        end
        for (int p = 0; p < GROUP_SYMBOLS; p++) begin
            take_marks[p] = |take_erase[p*RS_SYMBOL_BITS +: RS_SYMBOL_BITS];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_index    <= '0;
            group_first    <= 1'b1;
            group_last     <= 1'b0;
            codeword_index <= '0;
            locator_base   <= FIRST_LOCATOR;
        end else if (take) begin
            if (group_last) begin
                group_index    <= '0;
                group_first    <= 1'b1;
                group_last     <= 1'b0;
                codeword_index <= (codeword_index == 4'(RS_CODEWORDS - 1)) ? 4'd0 : codeword_index + 4'd1;
                locator_base   <= FIRST_LOCATOR;
            end else begin
                group_index    <= group_index + 9'd1;
                group_first    <= 1'b0;
                group_last     <= (group_index == 9'(LAST_GROUP - 1));
                locator_base   <= gf11_mul(locator_base, LOCATOR_STEP);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Group queue
    // -----------------------------------------------------------------------
    typedef struct packed {
        logic [GROUP_BITS-1:0]    data;
        logic [GROUP_SYMBOLS-1:0] marks;
        logic                     first;
        logic                     last;
        logic [3:0]               codeword;
        gf11_t                    base;
    } group_t;

    localparam int QUEUE_PLACES = 3;

    group_t     queue [QUEUE_PLACES];
    group_t     queue_in;
    logic [1:0] queue_after_pop;
    logic       advance;
    group_t     head;
    logic       head_valid;

    assign queue_in.data     = take_data;
    assign queue_in.marks    = take_marks;
    assign queue_in.first    = group_first;
    assign queue_in.last     = group_last;
    assign queue_in.codeword = codeword_index;
    assign queue_in.base     = locator_base;

    assign head            = queue[0];
    assign head_valid      = (queue_count != 2'd0);
    assign queue_after_pop = queue_count - {1'b0, advance};

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_after_pop + {1'b0, take};
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < QUEUE_PLACES; e++) begin
            if (take && queue_after_pop == 2'(e)) begin
                queue[e] <= queue_in;
            end else if (advance && e < QUEUE_PLACES - 1) begin
                queue[e] <= queue[(e + 1) % QUEUE_PLACES];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Erasure list
    // -----------------------------------------------------------------------
    logic [GROUP_SYMBOLS-1:0] marks_done;
    logic [GROUP_SYMBOLS-1:0] pending;
    logic [GROUP_SYMBOLS-1:0] pending_first;
    logic                     pending_many;
    logic [5:0]               written;
    logic                     list_full;
    logic                     final_pending;
    logic                     blocked;
    logic                     write_locator;
    logic                     copy;
    gf11_t                    locator;
    logic                     list_write;
    logic [5:0]               write_slot;
    gf11_t                    write_value;
    gf11_t                    list [MAX_MARKS];
    logic                     list_clk;

    assign pending       = head.marks & ~marks_done;
    assign pending_first = pending & (~pending + 6'd1);
    assign pending_many  = (pending & (pending - 6'd1)) != 6'd0;
    assign list_full     = (written == 6'(MAX_MARKS));
    assign blocked       = head.first & final_pending;
    assign write_locator = head_valid & ~blocked & (pending != '0) & ~list_full;
    assign advance       = head_valid & ~blocked & (~pending_many | list_full);

    // Locator of the first pending mark, X = alpha^j with j = 1901 - 6g - p
    function automatic logic [GROUP_SYMBOLS*11-1:0] slot_steps();
        logic [GROUP_SYMBOLS*11-1:0] steps;
        for (int p = 0; p < GROUP_SYMBOLS; p++) begin
            steps[p*11 +: 11] = gf11_pow_alpha(-p);
        end
        return steps;
    endfunction

    localparam logic [GROUP_SYMBOLS*11-1:0] SLOT_STEP = slot_steps();

    logic [GROUP_SYMBOLS*11-1:0] slot_step;

    assign slot_step = SLOT_STEP;

    always_comb begin
        locator = '0;
        for (int p = 0; p < GROUP_SYMBOLS; p++) begin
            if (pending_first[p]) begin
                locator = locator | gf11_mul(head.base, slot_step[p*11 +: 11]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            marks_done <= '0;
            written    <= '0;
        end else if (copy) begin
            marks_done <= '0;
            written    <= '0;
        end else begin
            if (advance) begin
                marks_done <= '0;
            end else if (write_locator) begin
                marks_done <= marks_done | pending_first;
            end
            if (write_locator) begin
                written <= written + 6'd1;
            end
        end
    end

    // List writes land one cycle after the decision, so the 506 list flops
    // are steered from flops rather than from the queue head.
    always_ff @(posedge clk) begin
        if (reset) begin
            list_write <= 1'b0;
        end else begin
            list_write <= write_locator;
        end
        if (write_locator) begin
            write_slot  <= written;
            write_value <= locator;
        end
    end

    clock_gate u_list_gate (
        .clk         (clk),
        .enable      (list_write | copy),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
        for (int m = 0; m < MAX_MARKS; m++) begin
            if (reset || copy) begin
                list[m] <= '0;
            end else if (list_write && write_slot == 6'(m)) begin
                list[m] <= write_value;
            end
        end
    end

    // Mark count, saturating one above the limit
    logic [GROUP_SYMBOLS-1:0] head_marks;
    logic [2:0]               group_marks;
    logic [6:0]               mark_sum;
    logic [5:0]               mark_total;

    assign head_marks = head.marks;

    always_comb begin
        group_marks = '0;
        for (int p = 0; p < GROUP_SYMBOLS; p++) begin
            group_marks = group_marks + {2'b0, head_marks[p]};
        end
        mark_sum = {1'b0, mark_total} + {4'b0, group_marks};
    end

    always_ff @(posedge clk) begin
        if (reset || copy) begin
            mark_total <= '0;
        end else if (advance) begin
            mark_total <= (mark_sum > 7'(MAX_MARKS + 1)) ? 6'(MAX_MARKS + 1) : mark_sum[5:0];
        end
    end

    // -----------------------------------------------------------------------
    // Syndrome accumulators
    // -----------------------------------------------------------------------
    // Row o of map m selects the input bits that sum to bit o of the next
    // S_m: bits 0..65 are the group in stream order, 66..76 the old S_m. The
    // map is a flat vector of 77-bit rows.
    function automatic logic [11*77-1:0] syndrome_map(input int m);
        logic [11*77-1:0] map;
        gf11_t            column;
        gf11_t            scaled;
        map    = '0;
        column = 11'h001;
        for (int p = GROUP_SYMBOLS - 1; p >= 0; p--) begin
            scaled = column;
            for (int t = 0; t < RS_SYMBOL_BITS; t++) begin
                for (int o = 0; o < RS_SYMBOL_BITS; o++) begin
                    map[o*77 + p*RS_SYMBOL_BITS + 10 - t] = scaled[o];
                end
                scaled = gf11_times_alpha(scaled);
            end
            for (int step = 0; step < m; step++) begin
                column = gf11_times_alpha(column);
            end
        end
        for (int t = 0; t < RS_SYMBOL_BITS; t++) begin
            for (int o = 0; o < RS_SYMBOL_BITS; o++) begin
                map[o*77 + GROUP_BITS + t] = column[o];
            end
            column = gf11_times_alpha(column);
        end
        return map;
    endfunction

    // Each group is folded in one cycle after it leaves the queue.
    logic                  fold_valid;
    logic                  fold_first;
    logic [GROUP_BITS-1:0] fold_data;
    logic                  syndrome_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= advance;
        end
        if (advance) begin
            fold_first <= head.first;
            fold_data  <= head.data;
        end
    end

    clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (fold_valid),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (syndrome_clk)
    );

    gf11_t syndrome_acc [RS_PARITY];
    gf11_t syndrome_out [RS_PARITY];

    for (genvar m = 0; m < RS_PARITY; m++) begin : g_syndrome
        localparam logic [11*77-1:0] MAP = syndrome_map(m);

        logic [76:0] terms;
        gf11_t       next;

        assign terms = {fold_first ? 11'b0 : syndrome_acc[m], fold_data};

        for (genvar o = 0; o < RS_SYMBOL_BITS; o++) begin : g_bit
            assign next[o] = ^(terms & MAP[o*77 +: 77]);
        end

        always_ff @(posedge syndrome_clk) begin
            syndrome_acc[m] <= next;
        end

        assign syndrome_out[m] = fold_valid ? next : syndrome_acc[m];
    end

    // -----------------------------------------------------------------------
    // Codeword close and hand-over
    // -----------------------------------------------------------------------
    logic [3:0] final_codeword;

    always_ff @(posedge clk) begin
        if (reset) begin
            final_pending  <= 1'b0;
            final_codeword <= '0;
        end else if (advance && head.last) begin
            final_pending  <= 1'b1;
            final_codeword <= head.codeword;
        end else if (copy) begin
            final_pending  <= 1'b0;
        end
    end

    // The beat is refilled only from empty, so synd_ready never reaches the
    // 1,000-flop load enable.
    assign copy = final_pending & ~synd_valid;

    // A hand-over can meet the last fold and the last list write of its
    // codeword, so the beat takes them from the bypass.
    logic  overflow;
    logic  beat_clk;
    gf11_t locator_out [MAX_MARKS];

    always_comb begin
        for (int m = 0; m < MAX_MARKS; m++) begin
            locator_out[m] = (list_write && write_slot == 6'(m)) ? write_value : list[m];
        end
    end

    assign overflow = (mark_total > 6'(MAX_MARKS));

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        synd_codeword    <= final_codeword;
        erasure_count    <= overflow ? 6'd0 : mark_total;
        erasure_overflow <= overflow;
        for (int m = 0; m < RS_PARITY; m++) begin
            syndromes[m*RS_SYMBOL_BITS +: RS_SYMBOL_BITS]        <= syndrome_out[m];
            erasure_locators[m*RS_SYMBOL_BITS +: RS_SYMBOL_BITS] <= overflow ? 11'b0 : locator_out[m];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            synd_valid <= 1'b0;
        end else if (copy) begin
            synd_valid <= 1'b1;
        end else if (synd_ready) begin
            synd_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset && row_accept) begin
            assert (drain_first == (drain_row_index == 9'd0))
            else $error("rs_front_end: drain_first disagrees with the row index");
        end
        if (!reset) begin
            assert (!(copy && (advance || write_locator)))
            else $error("rs_front_end: hand-over met a group");
        end
    end

endmodule
