// ---------------------------------------------------------------------------
// tb.sv : rs_front_end unit bench
// ---------------------------------------------------------------------------
module tb;

    localparam int N          = 1901;
    localparam int K          = 1855;
    localparam int PARITY     = 46;
    localparam int CODEWORDS  = 12;
    localparam int CW_BITS    = N * 11;
    localparam int CODED_BITS = CODEWORDS * CW_BITS;
    localparam int ROWS       = 510;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // -----------------------------------------------------------------------
    // Device
    // -----------------------------------------------------------------------
    logic         drain_valid;
    logic         drain_ready;
    logic [511:0] drain_row;
    logic [8:0]   drain_row_index;
    logic [501:0] drain_erase;
    logic         drain_first;
    logic         front_end_ready;
    logic         synd_valid;
    logic         synd_ready;
    logic [3:0]   synd_codeword;
    logic [505:0] syndromes;
    logic [5:0]   erasure_count;
    logic         erasure_overflow;
    logic [505:0] erasure_locators;

    assign drain_ready = front_end_ready;

    rs_front_end dut (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (1'b0),
        .drain_valid      (drain_valid),
        .drain_ready      (drain_ready),
        .drain_row        (drain_row),
        .drain_row_index  (drain_row_index),
        .drain_erase      (drain_erase),
        .drain_first      (drain_first),
        .front_end_ready  (front_end_ready),
        .synd_valid       (synd_valid),
        .synd_ready       (synd_ready),
        .synd_codeword    (synd_codeword),
        .syndromes        (syndromes),
        .erasure_count    (erasure_count),
        .erasure_overflow (erasure_overflow),
        .erasure_locators (erasure_locators)
    );

    // =======================================================================
    // Reference model
    // =======================================================================
    class block_model;

        // -----------------------------------------------------------------------
        // GF(2^11) by tables, x^11 + x^2 + 1
        // -----------------------------------------------------------------------
        int gf_exp [4094];
        int gf_log [2048];

        function void build_tables();
            int value;
            value = 1;
            for (int e = 0; e < 2047; e++) begin
                gf_exp[e]        = value;
                gf_exp[e + 2047] = value;
                gf_log[value]    = e;
                value            = value << 1;
                if ((value & 32'h800) != 0) begin
                    value = value ^ 32'h805;
                end
            end
        endfunction

        function int gf_mul(int a, int b);
            if (a == 0 || b == 0) begin
                return 0;
            end
            return gf_exp[gf_log[a] + gf_log[b]];
        endfunction

        function int alpha_pow(int e);
            int r;
            r = e % 2047;
            if (r < 0) begin
                r = r + 2047;
            end
            return gf_exp[r];
        endfunction

        // -----------------------------------------------------------------------
        // Systematic encoder
        // -----------------------------------------------------------------------
        int generator [PARITY + 1];

        function void build_generator();
            int next [PARITY + 1];
            for (int d = 0; d <= PARITY; d++) begin
                generator[d] = 0;
            end
            generator[0] = 1;
            for (int root = 0; root < PARITY; root++) begin
                for (int d = 0; d <= PARITY; d++) begin
                    next[d] = gf_mul(generator[d], alpha_pow(root));
                    if (d > 0) begin
                        next[d] = next[d] ^ generator[d - 1];
                    end
                end
                generator = next;
            end
        endfunction

        int codeword [CODEWORDS][N];

        function void encode(int k);
            int parity [PARITY];
            int feedback;
            for (int d = 0; d < PARITY; d++) begin
                parity[d] = 0;
            end
            for (int i = 0; i < K; i++) begin
                feedback = codeword[k][i] ^ parity[PARITY - 1];
                for (int d = PARITY - 1; d > 0; d--) begin
                    parity[d] = parity[d - 1] ^ gf_mul(feedback, generator[d]);
                end
                parity[0] = gf_mul(feedback, generator[0]);
            end
            for (int t = 0; t < PARITY; t++) begin
                codeword[k][K + t] = parity[PARITY - 1 - t];
            end
        endfunction

        // S_m = c(alpha^m), term by term
        function int direct_syndrome(int k, int m);
            int sum;
            sum = 0;
            for (int i = 0; i < N; i++) begin
                sum = sum ^ gf_mul(codeword[k][i], alpha_pow(m * (N - 1 - i)));
            end
            return sum;
        endfunction

        // -----------------------------------------------------------------------
        // Block image
        // -----------------------------------------------------------------------
        logic [511:0] row_image   [ROWS];
        logic [501:0] erase_image [ROWS];
        bit           marked      [CODEWORDS][N];

        function void build_rows();
            int n;
            int k;
            int offset;
            for (int r = 0; r < ROWS; r++) begin
                for (int c = 0; c < 512; c++) begin
                    row_image[r][c] = 1'($urandom);
                end
                if (r < 500) begin
                    for (int c = 0; c < 502; c++) begin
                        n = 502 * r + c;
                        if (n < CODED_BITS) begin
                            k      = n / CW_BITS;
                            offset = n % CW_BITS;
                            row_image[r][c] = 1'(codeword[k][offset / 11] >> (10 - offset % 11));
                        end
                    end
                end
            end
        endfunction

        function void clear_marks();
            for (int r = 0; r < ROWS; r++) begin
                erase_image[r] = '0;
            end
            for (int k = 0; k < CODEWORDS; k++) begin
                for (int i = 0; i < N; i++) begin
                    marked[k][i] = 0;
                end
            end
        endfunction

        // Sets one bit (0..10) of symbol i of codeword k in the erase image
        function void mark_bit(int k, int i, int b);
            int n;
            n = k * CW_BITS + 11 * i + b;
            erase_image[n / 502][n % 502] = 1'b1;
            marked[k][i] = 1;
        endfunction

        function void mark_symbol(int k, int i);
            mark_bit(k, i, $urandom_range(10));
        endfunction

        // -----------------------------------------------------------------------
        // Expected beats
        // -----------------------------------------------------------------------
        int expect_syndrome [CODEWORDS][PARITY];
        int expect_count    [CODEWORDS];
        bit expect_overflow [CODEWORDS];
        int expect_locator  [CODEWORDS][PARITY];

        function void build_expect();
            int f;
            for (int k = 0; k < CODEWORDS; k++) begin
                for (int m = 0; m < PARITY; m++) begin
                    expect_syndrome[k][m] = direct_syndrome(k, m);
                    expect_locator[k][m]  = 0;
                end
                f = 0;
                for (int i = 0; i < N; i++) begin
                    if (marked[k][i]) begin
                        if (f < PARITY) begin
                            expect_locator[k][f] = alpha_pow(N - 1 - i);
                        end
                        f++;
                    end
                end
                expect_overflow[k] = (f > PARITY);
                expect_count[k]    = (f > PARITY) ? 0 : f;
                if (f > PARITY) begin
                    for (int m = 0; m < PARITY; m++) begin
                        expect_locator[k][m] = 0;
                    end
                end
            end
        endfunction

        // -----------------------------------------------------------------------
        // Cases
        // -----------------------------------------------------------------------
        function void random_info();
            for (int k = 0; k < CODEWORDS; k++) begin
                for (int i = 0; i < K; i++) begin
                    codeword[k][i] = $urandom_range(2047);
                end
                encode(k);
            end
        endfunction

        function void add_errors(int k, int count);
            int i;
            for (int e = 0; e < count; e++) begin
                i = $urandom_range(N - 1);
                codeword[k][i] = codeword[k][i] ^ $urandom_range(1, 2047);
            end
        endfunction

        // Symbol of codeword k whose bits cross from one row into the next
        function int row_crossing_symbol(int k, int nth);
            int found;
            int n;
            found = 0;
            for (int i = 0; i < N; i++) begin
                n = k * CW_BITS + 11 * i;
                if (n / 502 != (n + 10) / 502) begin
                    if (found == nth) begin
                        return i;
                    end
                    found++;
                end
            end
            return 0;
        endfunction

        function new();
            build_tables();
            build_generator();
        endfunction

    endclass

    block_model model;

    // -----------------------------------------------------------------------
    // Drain model and beat checker
    // -----------------------------------------------------------------------
    int failures    = 0;
    int beats_seen  = 0;
    int beat_block  = 0;
    int ready_rate  = 100;
    int row_gap_max = 0;
    int stall_cycles;
    int beat_cycle  [CODEWORDS];
    int row_cycle   [ROWS];
    int cycle       = 0;
    bit finished    = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Inputs change on the falling edge, so no process at the rising edge
    // can see them change.
    task automatic send_block();
        int last_accept;
        last_accept = -100;
        for (int r = 0; r < ROWS; r++) begin
            @(negedge clk);
            while (cycle < last_accept + 8 + int'($urandom_range(row_gap_max))) begin
                @(negedge clk);
            end
            drain_valid     = 1'b1;
            drain_row       = model.row_image[r];
            drain_erase     = (r < 500) ? model.erase_image[r] : '0;
            drain_row_index = 9'(r);
            drain_first     = (r == 0);
            while (!drain_ready) begin
                stall_cycles++;
                @(negedge clk);
            end
            row_cycle[r] = cycle;
            last_accept  = cycle;
            @(negedge clk);
            drain_valid = 1'b0;
            drain_row   = 'x;
            drain_erase = 'x;
        end
    endtask

    always @(posedge clk) begin
        if (!reset) begin
            synd_ready <= ($urandom_range(99) < ready_rate);
        end
    end

    function automatic void check_beat();
        int k;
        k = beats_seen % CODEWORDS;
        if (synd_codeword != 4'(k)) begin
            $display("BENCH FAIL: beat %0d carries codeword %0d, expected %0d", beats_seen, synd_codeword, k);
            failures++;
        end
        for (int m = 0; m < PARITY; m++) begin
            if (int'(syndromes[11*m +: 11]) != model.expect_syndrome[k][m]) begin
                if (failures < 10) begin
                    $display("BENCH FAIL: block %0d codeword %0d S_%0d = %03h, expected %03h",
                             beat_block, k, m, syndromes[11*m +: 11], model.expect_syndrome[k][m]);
                end
                failures++;
            end
            if (int'(erasure_locators[11*m +: 11]) != model.expect_locator[k][m]) begin
                if (failures < 10) begin
                    $display("BENCH FAIL: block %0d codeword %0d X_%0d = %03h, expected %03h",
                             beat_block, k, m, erasure_locators[11*m +: 11], model.expect_locator[k][m]);
                end
                failures++;
            end
        end
        if (int'(erasure_count) != model.expect_count[k] || erasure_overflow != model.expect_overflow[k]) begin
            $display("BENCH FAIL: block %0d codeword %0d f = %0d overflow %0d, expected %0d overflow %0d",
                     beat_block, k, erasure_count, erasure_overflow, model.expect_count[k], model.expect_overflow[k]);
            failures++;
        end
        beat_cycle[k] = cycle;
        beats_seen++;
    endfunction

    always @(posedge clk) begin
        if (!reset && synd_valid && synd_ready) begin
            check_beat();
        end
    end

    task automatic run_block(string name);
        int first_row;
        int start_beats;
        int worst_latency;
        int end_row;
        model.build_rows();
        model.build_expect();
        stall_cycles = 0;
        start_beats  = beats_seen;
        send_block();
        first_row = row_cycle[0];
        while (beats_seen < start_beats + CODEWORDS) begin
            @(posedge clk);
        end
        worst_latency = 0;
        for (int k = 0; k < CODEWORDS; k++) begin
            end_row = ((k + 1) * CW_BITS - 1) / 502;
            if (beat_cycle[k] - row_cycle[end_row] > worst_latency) begin
                worst_latency = beat_cycle[k] - row_cycle[end_row];
            end
        end
        $display("block %-28s rows in %0d cycles, %0d stall cycles, last beat %0d cycles after row 0, worst row-to-beat %0d",
                 name, row_cycle[ROWS - 1] - first_row + 1, stall_cycles,
                 beat_cycle[CODEWORDS - 1] - first_row, worst_latency);
        beat_block++;
        repeat (20) @(posedge clk);
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    initial begin
        int i;
        model = new();

        reset       = 1'b1;
        drain_valid = 1'b0;
        synd_ready  = 1'b0;
        repeat (5) @(posedge clk);
        reset = 1'b0;

        // Clean block: the encoder's own syndromes must be zero
        model.random_info();
        for (int k = 0; k < CODEWORDS; k++) begin
            for (int m = 0; m < PARITY; m++) begin
                if (model.direct_syndrome(k, m) != 0) begin
                    $display("BENCH FAIL: bench encoder gives S_%0d != 0 for codeword %0d", m, k);
                    failures++;
                end
            end
        end
        model.clear_marks();
        run_block("clean, full rate");

        // Errors and erasure patterns, solver stalls
        ready_rate = 30;
        model.random_info();
        for (int k = 0; k < CODEWORDS; k++) begin
            model.add_errors(k, $urandom_range(1, 40));
        end
        model.clear_marks();
        for (int e = 0; e < 46; e++) begin
            model.mark_symbol(0, 40 * e + 3);
        end
        for (int e = 0; e < 47; e++) begin
            model.mark_symbol(1, 40 * e + 7);
        end
        for (i = 5; i <= 10; i++) begin
            model.mark_symbol(2, i);
        end
        for (i = 1895; i <= 1900; i++) begin
            model.mark_symbol(2, i);
        end
        for (int e = 0; e < 8; e++) begin
            i = model.row_crossing_symbol(3, e);
            model.mark_bit(3, i, 10);
            i = model.row_crossing_symbol(3, e + 8);
            model.mark_bit(3, i, 0);
        end
        for (int e = 0; e < 300; e++) begin
            model.mark_symbol(4, $urandom_range(N - 1));
        end
        for (i = 0; i < 40; i++) begin
            model.mark_symbol(5, 1000 + i);
        end
        model.mark_symbol(11, 0);
        model.mark_symbol(11, N - 1);
        for (int c = 434; c < 502; c++) begin
            model.erase_image[499][c] = 1'b1;
        end
        for (int k = 6; k < 11; k++) begin
            for (int e = 0; e < int'($urandom_range(46)); e++) begin
                model.mark_symbol(k, $urandom_range(N - 1));
            end
        end
        run_block("errors and erasures");

        // Dense marks everywhere, drain with gaps
        ready_rate  = 70;
        row_gap_max = 6;
        model.random_info();
        for (int k = 0; k < CODEWORDS; k++) begin
            model.add_errors(k, 23);
        end
        model.clear_marks();
        for (int k = 0; k < CODEWORDS; k++) begin
            for (int e = 0; e < 46; e++) begin
                model.mark_symbol(k, 6 * (e / 6) + e % 6 + 600);
            end
        end
        run_block("46 marks in groups, gaps");

        // Throughput with every group carrying six marks
        ready_rate  = 100;
        row_gap_max = 0;
        model.random_info();
        model.clear_marks();
        for (int k = 0; k < CODEWORDS; k++) begin
            for (i = 5; i < 5 + 48; i++) begin
                model.mark_symbol(k, i);
            end
        end
        run_block("48 marks, full rate");

        model.clear_marks();
        model.random_info();
        run_block("clean, full rate again");

        finished = 1'b1;
        $finish;
    end

    // The verdict is printed last, after the simulator's own finish line.
    final begin
        if (!finished || failures != 0 || beats_seen != 5 * CODEWORDS) begin
            $display("BENCH FAIL: %0d mismatches, %0d beats, finished %0b", failures, beats_seen, finished);
        end else begin
            $display("BENCH PASS");
        end
    end

    initial begin
        #2000000;
        $display("time-out at cycle %0d, %0d beats, row %0d offered", cycle, beats_seen, drain_row_index);
        $finish;
    end

endmodule
