// ---------------------------------------------------------------------------
// tb.sv : output_stage unit bench, behind the delay line
// ---------------------------------------------------------------------------
module tb;

    localparam int N          = 1901;
    localparam int CODEWORDS  = 12;
    localparam int CW_BITS    = N * 11;
    localparam int CODED_BITS = CODEWORDS * CW_BITS;
    localparam int ROWS       = 510;
    localparam int WORDS      = ROWS * 8;
    localparam int BLOCKS     = 5;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // -----------------------------------------------------------------------
    // Devices
    // -----------------------------------------------------------------------
    logic         drain_valid;
    logic         drain_ready;
    logic [511:0] drain_row;
    logic         read_credit;
    logic         read_valid;
    logic [127:0] read_data;
    logic [7:0]   occupancy;
    logic         corr_valid;
    logic         corr_ready;
    logic         corr_header;
    logic [3:0]   corr_codeword;
    logic         corr_fail;
    logic [5:0]   corr_count;
    logic [10:0]  corr_position;
    logic [10:0]  corr_value;
    logic [63:0]  out_data;
    logic         out_valid;
    logic         out_start;
    logic         out_uncorrectable;
    logic         out_ready;
    logic         block_done;

    delay_line u_delay_line (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (1'b0),
        .drain_valid     (drain_valid),
        .drain_ready     (drain_ready),
        .drain_row       (drain_row),
        .front_end_ready (1'b1),
        .read_credit     (read_credit),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .occupancy       (occupancy)
    );

    output_stage dut (
        .clk               (clk),
        .reset             (reset),
        .test_enable       (1'b0),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .read_credit       (read_credit),
        .corr_valid        (corr_valid),
        .corr_ready        (corr_ready),
        .corr_header       (corr_header),
        .corr_codeword     (corr_codeword),
        .corr_fail         (corr_fail),
        .corr_count        (corr_count),
        .corr_position     (corr_position),
        .corr_value        (corr_value),
        .out_data          (out_data),
        .out_valid         (out_valid),
        .out_start         (out_start),
        .out_uncorrectable (out_uncorrectable),
        .out_ready         (out_ready),
        .block_done        (block_done)
    );

    // =======================================================================
    // Reference model
    // =======================================================================
    typedef struct {
        int block;
        bit header;
        int codeword;
        bit fail;
        int count;
        int degree;
        int value;
    } beat_t;

    class block_model;
        logic [511:0] row_in   [BLOCKS][ROWS];
        logic [511:0] row_out  [BLOCKS][ROWS];
        bit           flag_out [BLOCKS][WORDS];
        bit           fail     [BLOCKS][CODEWORDS];
        bit           chosen   [N];
        beat_t        beats    [$];
        int           entries  [BLOCKS];

        function void random_rows(int b);
            for (int r = 0; r < ROWS; r++) begin
                for (int w = 0; w < 16; w++) begin
                    row_in[b][r][32 * w +: 32] = $urandom;
                end
                row_out[b][r] = row_in[b][r];
            end
            for (int k = 0; k < CODEWORDS; k++) begin
                fail[b][k] = 0;
            end
            entries[b] = 0;
        endfunction

        function int symbol_column(int k, int i);
            return (k * CW_BITS + 11 * i) % 502;
        endfunction

        function void clear_choice();
            for (int i = 0; i < N; i++) begin
                chosen[i] = 0;
            end
        endfunction

        function void choose(int i);
            chosen[i] = 1;
        endfunction

        function int chosen_count();
            int count;
            count = 0;
            for (int i = 0; i < N; i++) begin
                count += int'(chosen[i]);
            end
            return count;
        endfunction

        // Symbols whose eleven bits leave their 64-bit word inside a row
        function void choose_word_crossings(int k, int count);
            int c;
            for (int i = 0; i < N && count > 0; i += 7) begin
                c = symbol_column(k, i);
                if (c < 491 && (c % 64) > 53) begin
                    choose(i);
                    count--;
                end
            end
        endfunction

        // Symbols whose bits run from column 501 into the next row
        function void choose_row_crossings(int k, int count);
            int c;
            for (int i = 0; i < N && count > 0; i++) begin
                c = symbol_column(k, i);
                if (c > 491) begin
                    choose(i);
                    count--;
                end
            end
        endfunction

        function void choose_random(int count);
            while (count > 0) begin
                int i;
                i = $urandom_range(N - 1);
                if (!chosen[i]) begin
                    choose(i);
                    count--;
                end
            end
        endfunction

        // Header and entries of one codeword, entries in stream order
        function void add_codeword(int b, int k, bit failed);
            beat_t beat;
            int    n;
            int    value;
            fail[b][k]    = failed;
            beat.block    = b;
            beat.header   = 1;
            beat.codeword = k;
            beat.fail     = failed;
            beat.count    = failed ? 0 : chosen_count();
            beat.degree   = 0;
            beat.value    = 0;
            beats.push_back(beat);
            if (failed) begin
                return;
            end
            for (int i = 0; i < N; i++) begin
                if (chosen[i]) begin
                    value         = $urandom_range(1, 2047);
                    beat.header   = 0;
                    beat.codeword = $urandom_range(15);
                    beat.fail     = 1'($urandom);
                    beat.count    = $urandom_range(63);
                    beat.degree   = N - 1 - i;
                    beat.value    = value;
                    beats.push_back(beat);
                    entries[b]++;
                    n = k * CW_BITS + 11 * i;
                    for (int t = 0; t < 11; t++) begin
                        row_out[b][(n + t) / 502][(n + t) % 502] ^= 1'(value >> (10 - t));
                    end
                end
            end
        endfunction

        function void build_flags(int b);
            int n;
            for (int w = 0; w < WORDS; w++) begin
                flag_out[b][w] = 0;
                for (int c = 64 * (w % 8); c < 64 * (w % 8) + 64; c++) begin
                    n = 502 * (w / 8) + c;
                    if (w / 8 < 500 && c < 502 && n < CODED_BITS) begin
                        if (fail[b][n / CW_BITS]) begin
                            flag_out[b][w] = 1;
                        end
                    end
                end
            end
        endfunction

        // End row of codeword k, used to pace the headers like the decoder
        function int last_row(int k);
            return ((k + 1) * CW_BITS - 1) / 502;
        endfunction
    endclass

    block_model model;

    // -----------------------------------------------------------------------
    // Stimulus and checks
    // -----------------------------------------------------------------------
    int  cycle        = 0;
    int  errors       = 0;
    bit  finished     = 1'b0;
    int  drain_gap    = 8;
    int  ready_rate   = 100;
    int  beat_gap_max = 0;
    int  header_delay = 0;
    int  rows_in      = 0;
    int  row_time     [BLOCKS * ROWS];
    int  header_time  [BLOCKS][CODEWORDS];
    int  words_out    = 0;
    int  blocks_done  = 0;
    int  first_time   [BLOCKS];
    int  first_offer  = -1;
    int  last_time    [BLOCKS];
    int  last_accept  = -100;

    task automatic fail_check(string message);
        if (errors < 12) begin
            $display("BENCH FAIL: %s", message);
        end
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Drain
    always @(posedge clk) begin
        if (!reset && drain_valid && drain_ready) begin
            row_time[rows_in] <= cycle;
            rows_in           <= rows_in + 1;
            last_accept       <= cycle;
        end
    end

    initial begin
        int taken_before;
        drain_valid = 1'b0;
        wait (!reset);
        for (int b = 0; b < BLOCKS; b++) begin
            for (int r = 0; r < ROWS; r++) begin
                @(negedge clk);
                while (cycle < last_accept + drain_gap) begin
                    @(negedge clk);
                end
                drain_valid  = 1'b1;
                drain_row    = model.row_in[b][r];
                taken_before = rows_in;
                while (rows_in == taken_before) begin
                    @(negedge clk);
                end
                drain_valid = 1'b0;
                drain_row   = 'x;
            end
        end
    end

    // Correction source: header k of a block waits until the drain has
    // passed the end of codeword k, plus header_delay.
    int beat_index = 0;
    int beat_block = 0;
    int beats_sent = 0;

    always @(posedge clk) begin
        if (!reset && corr_valid && corr_ready) begin
            if (corr_header) begin
                header_time[beat_block][corr_codeword] <= cycle;
            end
            beats_sent <= beats_sent + 1;
        end
    end

    initial begin
        beat_t beat;
        int    taken_before;
        int    due;
        corr_valid = 1'b0;
        wait (!reset);
        @(negedge clk);
        for (int e = 0; e < model.beats.size(); e++) begin
            int b;
            beat       = model.beats[e];
            b          = beat.block;
            beat_block = b;
            repeat ($urandom_range(beat_gap_max)) begin
                corr_valid = 1'b0;
                @(negedge clk);
            end
            if (beat.header) begin
                while (rows_in <= b * ROWS + model.last_row(beat.codeword)) begin
                    corr_valid = 1'b0;
                    @(negedge clk);
                end
                due = row_time[b * ROWS + model.last_row(beat.codeword)] + header_delay;
                while (cycle < due) begin
                    corr_valid = 1'b0;
                    @(negedge clk);
                end
            end
            corr_valid    = 1'b1;
            corr_header   = beat.header;
            corr_codeword = 4'(beat.codeword);
            corr_fail     = beat.fail;
            corr_count    = 6'(beat.count);
            corr_position = 11'(beat.degree);
            corr_value    = 11'(beat.value);
            taken_before  = beats_sent;
            @(negedge clk);
            while (beats_sent == taken_before) begin
                @(negedge clk);
            end
        end
        corr_valid = 1'b0;
    end

    always @(negedge clk) begin
        out_ready = ($urandom_range(99) < ready_rate);
    end

    // Output checker
    logic [63:0] held_data;
    logic        held_flag;
    logic        held_start;
    bit          holding = 1'b0;
    int          done_pending = 0;

    always @(posedge clk) begin
        int b;
        int w;
        int n;
        int k;
        if (!reset) begin
            b = words_out / WORDS;
            w = words_out % WORDS;
            if (block_done) begin
                if (done_pending == 0) begin
                    fail_check("block_done without a last word");
                end
                done_pending = 0;
                blocks_done++;
            end
            if (out_valid) begin
                if (holding && (out_data !== held_data || out_uncorrectable !== held_flag || out_start !== held_start)) begin
                    fail_check($sformatf("word %0d changed while offered", w));
                end
                if (!holding) begin
                    // First cycle the word is offered: every codeword it holds has its verdict.
                    for (int c = 64 * (w % 8); c < 64 * (w % 8) + 64; c++) begin
                        n = 502 * (w / 8) + c;
                        if (w / 8 < 500 && c < 502 && n < CODED_BITS) begin
                            k = n / CW_BITS;
                            if (header_time[b][k] < 0 || header_time[b][k] >= cycle) begin
                                fail_check($sformatf("block %0d word %0d offered before the verdict of codeword %0d", b, w, k));
                                break;
                            end
                        end
                    end
                end
                if (first_offer < 0) begin
                    first_offer = cycle;
                end
                holding    = 1'b1;
                held_data  = out_data;
                held_flag  = out_uncorrectable;
                held_start = out_start;
                if (out_ready) begin
                    holding = 1'b0;
                    if (out_data !== model.row_out[b][w / 8][64 * (w % 8) +: 64]) begin
                        fail_check($sformatf("block %0d row %0d word %0d data %016h, expected %016h (diff %016h)",
                                             b, w / 8, w % 8, out_data, model.row_out[b][w / 8][64 * (w % 8) +: 64],
                                             out_data ^ model.row_out[b][w / 8][64 * (w % 8) +: 64]));
                    end
                    if (out_uncorrectable !== model.flag_out[b][w]) begin
                        fail_check($sformatf("block %0d row %0d word %0d uncorrectable %0b, expected %0b",
                                             b, w / 8, w % 8, out_uncorrectable, model.flag_out[b][w]));
                    end
                    if (out_start !== (w == 0)) begin
                        fail_check($sformatf("block %0d word %0d out_start %0b", b, w, out_start));
                    end
                    if (w == 0) begin
                        first_time[b] = cycle;
                    end
                    if (w == WORDS - 1) begin
                        last_time[b] = cycle;
                        done_pending = 1;
                    end
                    words_out++;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    task automatic block_cases();
        // Block 0: no corrections
        model.random_rows(0);
        for (int k = 0; k < CODEWORDS; k++) begin
            model.clear_choice();
            model.add_codeword(0, k, 0);
        end

        // Block 1: 46 corrections in every codeword
        model.random_rows(1);
        for (int k = 0; k < CODEWORDS; k++) begin
            model.clear_choice();
            model.choose_word_crossings(k, 8);
            model.choose_row_crossings(k, 4);
            for (int i = 600; i < 612; i++) begin
                model.choose(i);
            end
            model.choose_random(46 - model.chosen_count());
            model.add_codeword(1, k, 0);
        end

        // Blocks 2 to 4: directed positions, failures, random pacing
        for (int b = 2; b < BLOCKS; b++) begin
            model.random_rows(b);
            for (int k = 0; k < CODEWORDS; k++) begin
                model.clear_choice();
                case (k)
                    0: begin
                        model.choose(0);
                        model.choose(1);
                        model.choose(2);
                        model.choose(N - 1);
                    end
                    1: begin
                    end
                    2: begin
                        for (int i = 100; i < 146; i++) begin
                            model.choose(i);
                        end
                    end
                    3: model.choose_word_crossings(k, 20);
                    4: model.choose_row_crossings(k, 20);
                    6: model.choose(N - 1);
                    7: begin
                        model.choose(0);
                        model.choose(1);
                    end
                    11: begin
                        model.choose(N - 1);
                        model.choose(N - 2);
                    end
                    default: model.choose_random($urandom_range(30));
                endcase
                model.add_codeword(b, k, (b == 2 && k == 1) || (b == 3 && (k == 6 || k == 11)) ||
                                         (b == 4 && (k == 0 || k == 7 || k == 5)));
            end
        end
        for (int b = 0; b < BLOCKS; b++) begin
            model.build_flags(b);
        end
    endtask

    initial begin
        int expected_cycles;
        model = new();
        for (int b = 0; b < BLOCKS; b++) begin
            for (int k = 0; k < CODEWORDS; k++) begin
                header_time[b][k] = -1;
            end
        end
        block_cases();

        reset = 1'b1;
        repeat (5) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        // Blocks 0 and 1: input faster than output, out_ready high
        drain_gap = 1;
        wait (words_out == 2 * WORDS);
        for (int b = 0; b < 2; b++) begin
            expected_cycles = WORDS + model.entries[b] + CODEWORDS;
            $display("block %0d: %0d words in %0d cycles with %0d corrections (4,080 + corrections + headers = %0d)",
                     b, WORDS, last_time[b] - first_time[b] + 1, model.entries[b], expected_cycles);
            if (last_time[b] - first_time[b] + 1 > expected_cycles) begin
                fail_check($sformatf("block %0d took more than one extra cycle a correction", b));
            end
        end

        $display("verdict of codeword 0 taken in cycle %0d, word 0 offered in cycle %0d (row 0 stored since cycle %0d)",
                 header_time[0][0], first_offer, row_time[0]);

        // Blocks 2 to 4: drain at its own rate, late verdicts, stalls
        drain_gap    = 8;
        ready_rate   = 70;
        beat_gap_max = 3;
        header_delay = 600;
        wait (words_out == 3 * WORDS);
        header_delay = 0;
        beat_gap_max = 1;
        ready_rate   = 90;
        wait (words_out == BLOCKS * WORDS);
        repeat (10) @(posedge clk);
        if (blocks_done != BLOCKS) begin
            fail_check($sformatf("%0d block_done pulses for %0d blocks", blocks_done, BLOCKS));
        end
        $display("%0d blocks checked, %0d corrections in blocks 2 to 4",
                 BLOCKS, model.entries[2] + model.entries[3] + model.entries[4]);
        finished = 1'b1;
        $finish;
    end

    initial begin
        #400000;
        $display("time-out at cycle %0d: %0d rows in, %0d words out, %0d beats, corr_valid %0b ready %0b, beats queued %0d", cycle, rows_in, words_out, beats_sent, corr_valid, corr_ready, model.beats.size());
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
