// ---------------------------------------------------------------------------
// tb.sv : ingress bench, framing, injector and row flow
// ---------------------------------------------------------------------------
module tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int WORDS_TO_SEND = 45000;
    localparam int TIMEOUT       = 400000;
    localparam int BLOCK_WORDS   = 4080;
    localparam int CASE_TIMEOUT  = 60000;

    // -----------------------------------------------------------------------
    // Clock, reset and unit under test
    // -----------------------------------------------------------------------
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    logic [63:0]  in_data;
    logic         in_valid;
    logic         in_start;
    logic         in_ready;
    logic [1:0]   inject_mode;
    logic [15:0]  inject_threshold;
    logic [5:0]   burst_length_m1;
    logic [31:0]  inject_seed;
    logic         inject_seed_load;
    logic [6:0]   injected_bits_inc;
    logic         start_missing_event;
    logic         start_early_event;
    logic [9:0]   write_limit;
    logic         row_valid;
    logic [8:0]   row_index;
    logic [511:0] row_data;

    ingress u_ingress (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .in_data             (in_data),
        .in_valid            (in_valid),
        .in_start            (in_start),
        .in_ready            (in_ready),
        .inject_mode         (inject_mode),
        .inject_threshold    (inject_threshold),
        .burst_length_m1     (burst_length_m1),
        .inject_seed         (inject_seed),
        .inject_seed_load    (inject_seed_load),
        .injected_bits_inc   (injected_bits_inc),
        .start_missing_event (start_missing_event),
        .start_early_event   (start_early_event),
        .write_limit         (write_limit),
        .row_valid           (row_valid),
        .row_index           (row_index),
        .row_data            (row_data)
    );

    int     errors      = 0;
    int     case_errors = 0;
    string  case_name   = "random";
    longint cycle       = 0;

    function automatic void fail(string message);
        errors++;
        case_errors++;
        if (case_errors <= 12) begin
            $display("BENCH FAIL: %s: %s", case_name, message);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Injector and framing model, one step per clock edge
    // -----------------------------------------------------------------------
    logic [31:0]  model_state      = 32'd1;
    int           model_remaining  = 0;
    logic         model_in_block   = 1'b0;
    int           model_word       = 0;
    logic [511:0] model_row;
    logic         model_row_held   = 1'b0;
    int           model_missing    = 0;
    int           model_early      = 0;
    longint       model_injected   = 0;
    int           model_bursts     = 0;
    int           model_carries    = 0;
    int           model_cut_bursts = 0;
    int           model_random     = 0;
    int           model_seed_hits  = 0;
    int           model_held_seeds = 0;
    int           model_held_words = 0;
    logic         seed_attached    = 1'b0;
    logic         after_held_seed  = 1'b0;

    // Outcome of the word accepted at this edge
    logic         edge_missing;
    logic         edge_early;
    int           edge_count;

    // Totals since the last reset
    int           case_words;
    int           case_missing;
    int           case_early;
    longint       case_injected;
    logic         last_missing;
    logic         last_early;
    int           last_count;

    typedef struct {
        int           row;
        logic [511:0] data;
        logic         held_seed;
    } row_entry_t;

    typedef struct {
        int   count;
        logic held_seed;
    } count_entry_t;

    row_entry_t   expected_rows[$];
    count_entry_t expected_counts[$];

    function automatic logic [31:0] lfsr_step(logic [31:0] state);
        return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
    endfunction

    function automatic void model_edge();
        logic        accept;
        logic        block_word;
        logic [31:0] stepped;
        logic [63:0] mask;
        int          burst;
        int          count;

        accept     = in_valid & in_ready;
        block_word = accept & (in_start | model_in_block);
        stepped    = (inject_mode != 2'd0) ? lfsr_step(model_state) : model_state;

        edge_missing = accept & ~in_start & ~model_in_block;
        edge_early   = accept & in_start & model_in_block;
        edge_count   = 0;
        if (accept) begin
            case_words++;
            case_missing += int'(edge_missing);
            case_early   += int'(edge_early);
            last_missing  = edge_missing;
            last_early    = edge_early;
            last_count    = 0;
        end

        // Seed load tied to a word still held one cycle later
        if (seed_attached && !in_ready && !inject_seed_load) begin
            model_held_seeds++;
            after_held_seed = 1'b1;
        end
        seed_attached = inject_seed_load & (in_valid | ~in_ready);

        if (accept && !in_start && !model_in_block) begin
            model_missing++;
        end
        if (accept && in_start && model_in_block) begin
            model_early++;
        end

        if (block_word) begin
            if (in_start) begin
                model_word = 0;
            end
            mask  = '0;
            burst = int'(burst_length_m1) + 1;
            // Any mode but burst ends a running burst
            if (inject_mode != 2'd2 && model_remaining > 0) begin
                model_remaining = 0;
                model_cut_bursts++;
            end
            if (inject_mode == 2'd1) begin
                if (stepped[15:0] < inject_threshold) begin
                    mask[stepped[21:16]] = 1'b1;
                    model_random++;
                end
            end else if (inject_mode == 2'd2) begin
                if (model_remaining > 0) begin
                    for (int b = 0; b < 64 && model_remaining > 0; b++) begin
                        mask[b] = 1'b1;
                        model_remaining--;
                    end
                    model_carries++;
                end else if (stepped[15:0] < inject_threshold) begin
                    model_remaining = burst;
                    for (int b = int'(stepped[21:16]); b < 64 && model_remaining > 0; b++) begin
                        mask[b] = 1'b1;
                        model_remaining--;
                    end
                    model_bursts++;
                end
            end
            count = $countones(mask);
            model_injected += count;
            case_injected  += count;
            edge_count      = count;
            last_count      = count;
            if (count != 0) begin
                expected_counts.push_back('{count, after_held_seed});
                if (after_held_seed) begin
                    model_held_words++;
                end
            end

            if (model_word % 8 == 0) begin
                model_row_held = 1'b0;
            end
            model_row_held = model_row_held | after_held_seed;
            model_row[64 * (model_word % 8) +: 64] = in_data ^ mask;
            if (model_word % 8 == 7) begin
                row_entry_t entry;
                entry.row       = model_word / 8;
                entry.data      = model_row;
                entry.held_seed = model_row_held;
                expected_rows.push_back(entry);
            end
            model_word++;
            model_in_block = model_word < 4080;
        end

        if (inject_seed_load) begin
            model_state     = (inject_seed == 32'd0) ? 32'd1 : inject_seed;
            after_held_seed = 1'b0;
            if (block_word) begin
                model_seed_hits++;
            end
        end else if (block_word) begin
            model_state = stepped;
        end
    endfunction

    // Reset of the unit restarts the model
    function automatic void model_clear();
        model_state     = 32'd1;
        model_remaining = 0;
        model_in_block  = 1'b0;
        model_word      = 0;
        model_row_held  = 1'b0;
        seed_attached   = 1'b0;
        after_held_seed = 1'b0;
        expected_rows.delete();
        expected_counts.delete();
        case_words      = 0;
        case_missing    = 0;
        case_early      = 0;
        case_injected   = 0;
        last_missing    = 1'b0;
        last_early      = 1'b0;
        last_count      = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Event timing at the pins
    // -----------------------------------------------------------------------
    // A word accepted at edge E has its start events registered at E+1 and
    // its injected bit count at E+2. The queue holds the outcome of the last
    // three edges, oldest first, so at each edge the pins are compared with
    // the entries of edges E-2 (events) and E-3 (count). An edge without a
    // word expects all three pins low.
    typedef struct {
        longint accepted;
        logic   missing;
        logic   early;
        int     count;
    } word_outcome_t;

    word_outcome_t due_outcomes[$];

    function automatic void timing_clear();
        due_outcomes.delete();
        repeat (3) begin
            due_outcomes.push_back('{-1, 1'b0, 1'b0, 0});
        end
    endfunction

    function automatic void timing_edge();
        word_outcome_t events;
        word_outcome_t counted;

        events  = due_outcomes[1];
        counted = due_outcomes[0];
        if (start_missing_event !== events.missing || start_early_event !== events.early) begin
            fail($sformatf("cycle %0d: start_missing_event %b, start_early_event %b, expected %b, %b%s",
                           cycle, start_missing_event, start_early_event, events.missing, events.early,
                           (events.accepted < 0) ? "" : $sformatf(" for the word accepted at cycle %0d",
                                                                  events.accepted)));
        end
        if (injected_bits_inc !== 7'(counted.count)) begin
            fail($sformatf("cycle %0d: injected_bits_inc %0d, expected %0d%s", cycle, injected_bits_inc,
                           counted.count, (counted.accepted < 0) ? "" :
                           $sformatf(" for the word accepted at cycle %0d", counted.accepted)));
        end

        void'(due_outcomes.pop_front());
        due_outcomes.push_back('{(in_valid && in_ready) ? cycle : -1, edge_missing, edge_early, edge_count});
    endfunction

    // -----------------------------------------------------------------------
    // Source: blocks with missing, early and late starts
    // -----------------------------------------------------------------------
    typedef struct {
        logic [63:0] data;
        logic        start;
    } offered_word_t;

    int            sent_words  = 0;
    int            source_word = 0;
    int            extra_words = 0;
    logic          directed    = 1'b0;
    offered_word_t offered[$];

    // Directed cases offer their words back to back
    function automatic void offer_words(int count, logic start);
        for (int w = 0; w < count; w++) begin
            offered.push_back('{{$urandom(), $urandom()}, start && w == 0});
        end
    endfunction

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (reset) begin
            model_clear();
            timing_clear();
        end else begin
            model_edge();
            timing_edge();
        end

        if (reset) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
            in_data  <= '0;
        end else if (directed) begin
            if (!in_valid || in_ready) begin
                if (offered.size() > 0) begin
                    offered_word_t word;
                    word = offered.pop_front();
                    in_valid <= 1'b1;
                    in_data  <= word.data;
                    in_start <= word.start;
                end else begin
                    in_valid <= 1'b0;
                    in_data  <= 'x;
                    in_start <= 1'bx;
                end
            end
        end else if (!in_valid || in_ready) begin
            // New word, or none
            if (in_valid) begin
                sent_words <= sent_words + 1;
            end
            if (sent_words >= WORDS_TO_SEND || $urandom_range(6, 0) == 0) begin
                in_valid <= 1'b0;
                in_data  <= 'x;
                in_start <= 1'bx;
            end else begin
                int word;
                word = source_word;
                in_valid <= 1'b1;
                in_data  <= {$urandom(), $urandom()};
                if (extra_words > 0) begin
                    extra_words <= extra_words - 1;
                    in_start    <= 1'b0;
                end else begin
                    if (word > 0 && $urandom_range(7999, 0) == 0) begin
                        word = 0;
                    end
                    in_start    <= word == 0;
                    source_word <= (word == 4079) ? 0 : word + 1;
                    if (word == 4079 && $urandom_range(1, 0) == 0) begin
                        extra_words <= $urandom_range(5, 1);
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register settings, changed at random edges
    // -----------------------------------------------------------------------
    logic [1:0]  case_mode      = 2'd0;
    logic [15:0] case_threshold = 16'd0;
    logic [31:0] case_seed      = 32'd1;
    logic        case_seed_load = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            inject_mode      <= 2'd0;
            inject_threshold <= 16'd0;
            burst_length_m1  <= 6'd0;
            inject_seed      <= 32'd1;
            inject_seed_load <= 1'b0;
        end else if (directed) begin
            inject_mode      <= case_mode;
            inject_threshold <= case_threshold;
            burst_length_m1  <= 6'd0;
            inject_seed      <= case_seed;
            inject_seed_load <= case_seed_load;
        end else begin
            if ($urandom_range(1999, 0) == 0) begin
                inject_mode      <= 2'($urandom_range(3, 0));
                inject_threshold <= 16'($urandom_range(16'hFFFF, 0));
                burst_length_m1  <= 6'($urandom_range(63, 0));
            end
            inject_seed      <= ($urandom_range(3, 0) == 0) ? 32'd0 : $urandom();

            // Seed load while the row flow holds a word
            if (!in_ready && $urandom_range(63, 0) == 0) begin
                inject_seed_load <= 1'b1;
                inject_mode      <= 2'($urandom_range(2, 1));
                inject_threshold <= 16'($urandom_range(16'hFFFF, 16'h4000));
            end else begin
                inject_seed_load <= $urandom_range(999, 0) == 0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Writer stand-in: the limit grows row by row and restarts per block
    // -----------------------------------------------------------------------
    // In every second block the limit grows more slowly than rows arrive, so
    // in_ready falls for several cycles at most rows of that block.
    //
    // In the directed cases the limit runs ahead of the rows, except that
    // it stops at stall_row in block stall_block of the case while
    // stall_held is set, which backs up the row flow to in_ready.
    logic       slow_writer;
    logic       stall_held  = 1'b0;
    int         stall_block = 0;
    int         stall_row   = 0;
    int         blocks_begun;
    logic [9:0] limit_cap;

    assign limit_cap = (stall_held && blocks_begun == stall_block + 1) ? 10'(stall_row) : 10'd510;

    always_ff @(posedge clk) begin
        if (reset) begin
            blocks_begun <= 0;
        end else if (row_valid && row_index == 9'd0) begin
            blocks_begun <= blocks_begun + 1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_limit <= '0;
            slow_writer <= 1'b0;
        end else if (directed) begin
            if (row_valid && row_index == 9'd509) begin
                write_limit <= '0;
            end else if (write_limit < limit_cap) begin
                write_limit <= write_limit + 1'b1;
            end
        end else if (row_valid && row_index == 9'd509) begin
            write_limit <= '0;
            slow_writer <= ~slow_writer;
        end else if (write_limit < 10'd510 && $urandom_range(slow_writer ? 13 : 7, 0) == 0) begin
            write_limit <= write_limit + 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Output checks
    // -----------------------------------------------------------------------
    int     rows_written       = 0;
    int     missing_seen       = 0;
    int     early_seen         = 0;
    longint injected_seen      = 0;
    int     case_missing_seen;
    int     case_early_seen;
    longint case_injected_seen;
    logic   reset_before       = 1'b0;

    // in_ready falls one edge into a reset
    always_ff @(posedge clk) begin
        reset_before <= reset;
        if (reset) begin
            if (reset_before && in_ready) begin
                fail("in_ready high in reset");
            end
            case_missing_seen  <= 0;
            case_early_seen    <= 0;
            case_injected_seen <= 0;
        end else begin
            case_missing_seen  <= case_missing_seen + int'(start_missing_event);
            case_early_seen    <= case_early_seen + int'(start_early_event);
            case_injected_seen <= case_injected_seen + longint'(injected_bits_inc);
            if (row_valid) begin
                if (10'(row_index) >= write_limit) begin
                    fail($sformatf("row %0d written with limit %0d", row_index, write_limit));
                end
                if (expected_rows.size() == 0) begin
                    fail($sformatf("row %0d written, none expected", row_index));
                end else begin
                    row_entry_t entry;
                    entry = expected_rows.pop_front();
                    if (entry.row != int'(row_index) || entry.data != row_data) begin
                        fail($sformatf("row %0d written, expected row %0d, data %s%s", row_index,
                                       entry.row, (entry.data == row_data) ? "equal" : "differs",
                                       entry.held_seed ? ", injected from a held seed load" : ""));
                    end
                end
                rows_written++;
            end
            if (injected_bits_inc != 7'd0) begin
                injected_seen += injected_bits_inc;
                if (expected_counts.size() == 0) begin
                    fail("injected bits without an injected word");
                end else begin
                    count_entry_t entry;
                    entry = expected_counts.pop_front();
                    if (entry.count != int'(injected_bits_inc)) begin
                        fail($sformatf("%0d bits injected in a word, expected %0d%s", injected_bits_inc,
                                       entry.count, entry.held_seed ? ", injected from a held seed load" : ""));
                    end
                end
            end
            missing_seen += int'(start_missing_event);
            early_seen   += int'(start_early_event);
        end
    end

    // -----------------------------------------------------------------------
    // Directed cases
    // -----------------------------------------------------------------------
    task automatic restart(string name, logic [1:0] mode, logic [15:0] threshold, logic [31:0] seed);
        case_name       = name;
        case_errors     = 0;
        reset          <= 1'b1;
        directed       <= 1'b1;
        stall_held     <= 1'b0;
        case_mode      <= mode;
        case_threshold <= threshold;
        case_seed      <= seed;
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        repeat (4) @(posedge clk);

        // Seed load with no word offered
        case_seed_load <= 1'b1;
        @(posedge clk);
        case_seed_load <= 1'b0;
        repeat (4) @(posedge clk);
    endtask

    task automatic stall_at(int block, int row);
        stall_block <= block;
        stall_row   <= row;
        stall_held  <= 1'b1;
    endtask

    // Wait for in_ready to fall, then keep it low for the given cycles
    task automatic hold_flow(int cycles);
        int waited = 0;
        int rises  = 0;

        while (in_ready && waited < CASE_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (in_ready) begin
            fail("in_ready never fell");
        end
        repeat (cycles) begin
            @(posedge clk);
            rises += int'(in_ready);
        end
        if (rises != 0) begin
            fail($sformatf("in_ready high in %0d cycles while the limit was held", rises));
        end
    endtask

    task automatic finish_case();
        int waited = 0;

        stall_held <= 1'b0;
        while ((offered.size() != 0 || in_valid) && waited < CASE_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (offered.size() != 0 || in_valid) begin
            fail($sformatf("%0d words never accepted", offered.size() + int'(in_valid)));
        end
        repeat (200) @(posedge clk);

        if (expected_rows.size() != 0) begin
            fail($sformatf("%0d completed rows never written", expected_rows.size()));
        end
        if (case_missing_seen != case_missing || case_early_seen != case_early) begin
            fail($sformatf("start events: missing %0d/%0d, early %0d/%0d", case_missing_seen,
                           case_missing, case_early_seen, case_early));
        end
        if (case_injected_seen != case_injected) begin
            fail($sformatf("injected bits %0d, model %0d", case_injected_seen, case_injected));
        end
    endtask

    // Random mode, four blocks, the limit held from row 130 of the third
    task automatic stall_case();
        restart("injected bits at a stall", 2'd1, 16'hFFFF, 32'h99074D40);
        stall_at(2, 130);
        repeat (4) begin
            offer_words(BLOCK_WORDS, 1'b1);
        end

        hold_flow(5000);
        if (!model_in_block || case_injected == 0) begin
            fail("in_ready did not fall inside a block after injected words");
        end
        if (case_injected_seen != case_injected) begin
            fail($sformatf("%0d bits counted by the end of the stall, %0d inverted in %0d accepted words",
                           case_injected_seen, case_injected, case_words));
        end
        $display("%s: %0d words accepted before release, the last carrying %0d, %0d bits inverted, %0d counted",
                 case_name, case_words, last_count, case_injected, case_injected_seen);

        finish_case();
    endtask

    // Framing event of the word accepted last before the stall
    task automatic check_framing(string event_name, int accepted, int seen, bit last, string word_name);
        if (accepted != 1) begin
            fail($sformatf("the %s was not accepted before in_ready fell", word_name));
        end
        if (seen != accepted) begin
            fail($sformatf("%0d %s events by the end of the stall, %0d accepted", seen, event_name, accepted));
        end
        $display("%s: %0d words accepted before release, the last %s, %0d %s events", case_name, case_words,
                 last ? word_name : "a block word", seen, event_name);
    endtask

    // Injector off, early start as the last word before the limit stalls
    task automatic early_start_case();
        restart("early start at a stall", 2'd0, 16'd0, 32'd1);
        stall_at(2, 100);
        offer_words(BLOCK_WORDS, 1'b1);
        offer_words(BLOCK_WORDS, 1'b1);
        offer_words(8 * 101, 1'b1);
        offer_words(BLOCK_WORDS, 1'b1);

        hold_flow(3000);
        check_framing("early start", case_early, case_early_seen, last_early, "early start");
        finish_case();
    endtask

    // Injector off, dropped word as the last word before the limit stalls
    task automatic missing_start_case();
        restart("missing start at a stall", 2'd0, 16'd0, 32'd1);
        stall_at(0, 509);
        offer_words(BLOCK_WORDS, 1'b1);
        offer_words(1, 1'b0);
        offer_words(BLOCK_WORDS, 1'b1);

        hold_flow(3000);
        check_framing("missing start", case_missing, case_missing_seen, last_missing, "dropped word");
        finish_case();
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    logic finished = 1'b0;

    initial begin
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        fork
            wait (sent_words >= WORDS_TO_SEND);
            begin
                repeat (TIMEOUT) @(posedge clk);
                fail("timeout");
            end
        join_any
        disable fork;
        repeat (3000) @(posedge clk);

        if (expected_rows.size() != 0) begin
            fail($sformatf("%0d completed rows never written", expected_rows.size()));
        end
        if (missing_seen != model_missing || early_seen != model_early) begin
            fail($sformatf("start events: missing %0d/%0d, early %0d/%0d",
                           missing_seen, model_missing, early_seen, model_early));
        end
        if (injected_seen != model_injected) begin
            fail($sformatf("injected bits %0d, model %0d", injected_seen, model_injected));
        end
        if (model_missing == 0 || model_early == 0 || model_bursts == 0 || model_carries == 0
            || model_random == 0 || model_seed_hits == 0 || model_held_seeds < 20
            || model_held_words < 200) begin
            fail("a case was not reached");
        end
        $display("%0d rows written, %0d missing and %0d early starts", rows_written, model_missing, model_early);
        $display("%0d random bits, %0d bursts, %0d carried, %0d cut by a mode change",
                 model_random, model_bursts, model_carries, model_cut_bursts);
        $display("%0d seed loads on a taken word", model_seed_hits);
        $display("%0d seed loads on a held word, %0d injected words after them",
                 model_held_seeds, model_held_words);
        $display("%0d bits injected", model_injected);

        stall_case();
        early_start_case();
        missing_start_case();

        finished = 1'b1;
        $finish;
    end

    // The verdict is printed last, after the simulator's own finish line.
    final begin
        if (!finished) begin
            fail("simulation ended early");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
    end

endmodule
