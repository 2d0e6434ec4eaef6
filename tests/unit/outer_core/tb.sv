// ---------------------------------------------------------------------------
// tb.sv : outer decoder core bench against injected error patterns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb;

    // -----------------------------------------------------------------------
    // Code and field
    // -----------------------------------------------------------------------
    localparam int N          = 1901;
    localparam int K          = 1855;
    localparam int P          = 46;
    localparam int ORDER      = 2047;
    localparam int STEP_LIMIT = 4;

    // Loop bounds are variables, which keeps the simulator from unrolling the
    // model loops at every call site.
    int symbols      = N;
    int parity       = P;
    int info         = K;
    int stream_total = 24;

    int gf_exp [2*ORDER];
    int gf_log [ORDER+1];
    int generator [P+1];

    function automatic int gmul(input int a, input int b);
        if (a == 0 || b == 0) begin
            return 0;
        end
        return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    function automatic int gpow(input int e);
        int r;
        r = e % ORDER;
        if (r < 0) begin
            r = r + ORDER;
        end
        return gf_exp[r];
    endfunction

    // x^11 + x^2 + 1 from its bit pattern, not from the design package
    task automatic build_field();
        int v;
        v = 1;
        for (int i = 0; i < ORDER; i++) begin
            gf_exp[i]         = v;
            gf_exp[i + ORDER] = v;
            gf_log[v]         = i;
            v = v << 1;
            if (v & 'h800) begin
                v = v ^ 'h805;
            end
        end
        generator[0] = 1;
        for (int i = 1; i <= parity; i++) begin
            generator[i] = 0;
        end
        for (int m = 0; m < parity; m++) begin
            for (int i = parity; i >= 1; i--) begin
                generator[i] = generator[i-1] ^ gmul(generator[i], gpow(m));
            end
            generator[0] = gmul(generator[0], gpow(m));
        end
    endtask

    // -----------------------------------------------------------------------
    // Random numbers
    // -----------------------------------------------------------------------
    int unsigned rng_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(next_random() % limit);
    endfunction

    // Output stalls draw from their own sequence, so the error patterns do
    // not depend on the stall pattern.
    int unsigned stall_state = 32'h9e37_79b9;

    function automatic bit stall_draw(input int percent);
        stall_state = stall_state ^ (stall_state << 13);
        stall_state = stall_state ^ (stall_state >> 17);
        stall_state = stall_state ^ (stall_state << 5);
        return (stall_state % 100) >= percent;
    endfunction

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         reset;

    always #0.5 clk = ~clk;

    logic         synd_valid;
    logic         synd_ready;
    logic [3:0]   synd_codeword;
    logic [505:0] syndromes;
    logic [5:0]   erasure_count;
    logic         erasure_overflow;
    logic [505:0] erasure_locators;

    logic         solver_valid;
    logic         solver_ready;
    logic [3:0]   solver_codeword;
    logic [516:0] solver_locator;
    logic [505:0] solver_evaluator;
    logic [5:0]   solver_length;
    logic [5:0]   solver_erasures;

    logic         direct;
    logic         direct_valid;
    logic [3:0]   direct_codeword;
    logic [516:0] direct_locator;
    logic [505:0] direct_evaluator;
    logic [5:0]   direct_length;

    logic         key_valid;
    logic         key_ready;
    logic [3:0]   key_codeword;
    logic [516:0] key_locator;
    logic [505:0] key_evaluator;
    logic [5:0]   key_length;
    logic [5:0]   key_erasures;

    logic         corr_valid;
    logic         corr_ready;
    logic         corr_header;
    logic [3:0]   corr_codeword;
    logic         corr_fail;
    logic [5:0]   corr_count;
    logic [10:0]  corr_position;
    logic [10:0]  corr_value;

    key_equation_solver u_solver (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (1'b0),
        .synd_valid       (synd_valid),
        .synd_ready       (synd_ready),
        .synd_codeword    (synd_codeword),
        .syndromes        (syndromes),
        .erasure_count    (erasure_count),
        .erasure_overflow (erasure_overflow),
        .erasure_locators (erasure_locators),
        .key_valid        (solver_valid),
        .key_ready        (solver_ready),
        .key_codeword     (solver_codeword),
        .key_locator      (solver_locator),
        .key_evaluator    (solver_evaluator),
        .key_length       (solver_length),
        .key_erasures     (solver_erasures)
    );

    // Directed locators enter the Chien side past the solver
    assign key_valid     = direct ? direct_valid     : solver_valid;
    assign key_codeword  = direct ? direct_codeword  : solver_codeword;
    assign key_locator   = direct ? direct_locator   : solver_locator;
    assign key_evaluator = direct ? direct_evaluator : solver_evaluator;
    assign key_length    = direct ? direct_length    : solver_length;
    assign key_erasures  = direct ? 6'd0             : solver_erasures;
    assign solver_ready  = direct ? 1'b0             : key_ready;

    chien_forney u_chien (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (1'b0),
        .key_valid     (key_valid),
        .key_ready     (key_ready),
        .key_codeword  (key_codeword),
        .key_locator   (key_locator),
        .key_evaluator (key_evaluator),
        .key_length    (key_length),
        .key_erasures  (key_erasures),
        .corr_valid    (corr_valid),
        .corr_ready    (corr_ready),
        .corr_header   (corr_header),
        .corr_codeword (corr_codeword),
        .corr_fail     (corr_fail),
        .corr_count    (corr_count),
        .corr_position (corr_position),
        .corr_value    (corr_value)
    );

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------
    typedef struct {
        string        name;
        int           codeword;
        int           erasures;
        int           errors;
        bit           overflow;
        bit           fail;
        int           count;
        int           position [P];
        int           value    [P];
        logic [505:0] syndromes;
        logic [505:0] locators;
        int           received [N];
        int           sent     [N];
    } case_t;

    case_t cases [$];
    case_t expected [$];
    int    failures = 0;
    bit    finished = 1'b0;
    int    case_total = 0;

    task automatic report_error(input string message);
        $display("ERROR: %s", message);
        failures++;
    endtask

    // Systematic encoder: information at degrees 1900..46, parity below
    task automatic encode(output int word [N]);
        int remainder [P];
        int feedback;
        for (int i = 0; i < parity; i++) begin
            remainder[i] = 0;
        end
        for (int i = 0; i < info; i++) begin
            word[N-1-i] = random_below(ORDER + 1);
            feedback = word[N-1-i] ^ remainder[P-1];
            for (int d = parity - 1; d >= 1; d--) begin
                remainder[d] = remainder[d-1] ^ gmul(feedback, generator[d]);
            end
            remainder[0] = gmul(feedback, generator[0]);
        end
        for (int d = 0; d < parity; d++) begin
            word[d] = remainder[d];
        end
    endtask

    // S_m = r(alpha^m) by Horner from the highest degree
    function automatic logic [505:0] syndromes_of(input int word [N]);
        logic [505:0] packed_value;
        int           s;
        for (int m = 0; m < parity; m++) begin
            s = 0;
            for (int d = symbols - 1; d >= 0; d--) begin
                s = gmul(s, gpow(m)) ^ word[d];
            end
            packed_value[11*m +: 11] = 11'(s);
        end
        return packed_value;
    endfunction

    // Error pattern with f erasures (some of them holding a correct
    // symbol) and e errors at distinct positions
    task automatic add_case(input string name, input int f, input int e, input bit overflow);
        case_t c;
        int    chosen [N];
        int    place  [$];
        int    j;
        int    list_index;
        int    erased [$];

        c.name     = name;
        c.codeword = case_total % 12;
        c.erasures = overflow ? 0 : f;
        c.errors   = e;
        c.overflow = overflow;
        encode(c.sent);
        for (int d = 0; d < symbols; d++) begin
            c.received[d] = c.sent[d];
            chosen[d]     = 0;
        end
        while (place.size() < f + e) begin
            j = random_below(N);
            if (chosen[j] == 0) begin
                chosen[j] = 1;
                place.push_back(j);
            end
        end
        for (int n = 0; n < f + e; n++) begin
            j = place[n];
            if (n < f) begin
                erased.push_back(j);
                if (random_below(5) != 0) begin
                    c.received[j] = c.received[j] ^ random_below(ORDER + 1);
                end
            end else begin
                c.received[j] = c.received[j] ^ (1 + random_below(ORDER));
            end
        end
        c.syndromes = syndromes_of(c.received);

        // Locators in stream order, highest degree first
        erased.sort();
        c.locators = '0;
        if (!overflow) begin
            list_index = 0;
            for (int n = erased.size() - 1; n >= 0; n--) begin
                c.locators[11*list_index +: 11] = 11'(gpow(erased[n]));
                list_index++;
            end
        end

        c.fail  = (2 * e + c.erasures > P);
        c.count = 0;
        if (!c.fail) begin
            for (int d = symbols - 1; d >= 0; d--) begin
                if (c.received[d] != c.sent[d]) begin
                    c.position[c.count] = d;
                    c.value[c.count]    = c.received[d] ^ c.sent[d];
                    c.count++;
                end
            end
        end
        cases.push_back(c);
        case_total++;
    endtask

    // Syndromes of a pattern given directly by position and value, which
    // may lie outside the shortened code
    task automatic add_pattern_case(input string name, input int places [$], input bit expect_fail);
        case_t c;
        int    s;
        c.name     = name;
        c.codeword = case_total % 12;
        c.erasures = 0;
        c.errors   = places.size();
        c.overflow = 0;
        c.locators = '0;
        for (int m = 0; m < parity; m++) begin
            s = 0;
            for (int n = 0; n < places.size(); n++) begin
                s = s ^ gmul(1 + n, gpow(m * places[n]));
            end
            c.syndromes[11*m +: 11] = 11'(s);
        end
        c.fail  = expect_fail;
        c.count = 0;
        if (!expect_fail) begin
            for (int d = symbols - 1; d >= 0; d--) begin
                for (int n = 0; n < places.size(); n++) begin
                    if (places[n] == d) begin
                        c.position[c.count] = d;
                        c.value[c.count]    = 1 + n;
                        c.count++;
                    end
                end
            end
        end
        cases.push_back(c);
        case_total++;
    endtask

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    // Inputs change on the falling edge, and a transfer is taken at the
    // rising edge that follows a falling edge with valid and ready high.
    task automatic send_all();
        while (cases.size() > 0) begin
            case_t c;
            c = cases.pop_front();
            expected.push_back(c);
            @(negedge clk);
            synd_codeword    = 4'(c.codeword);
            syndromes        = c.syndromes;
            erasure_count    = 6'(c.erasures);
            erasure_overflow = c.overflow;
            erasure_locators = c.locators;
            synd_valid       = 1'b1;
            while (!synd_ready) begin
                @(negedge clk);
            end
            @(negedge clk);
            synd_valid       = 1'b0;
            synd_codeword    = 'x;
            syndromes        = 'x;
            erasure_count    = 'x;
            erasure_locators = 'x;
        end
    endtask

    task automatic wait_drained();
        int idle;
        idle = 0;
        while (expected.size() > 0 && idle < 20000) begin
            @(posedge clk);
            idle++;
        end
        if (expected.size() > 0) begin
            report_error($sformatf("%0d codewords never came out", expected.size()));
            expected.delete();
        end
    endtask

    // -----------------------------------------------------------------------
    // Output check
    // -----------------------------------------------------------------------
    int entry_index;
    int ready_percent = 100;

    always @(negedge clk) begin
        corr_ready = !stall_draw(ready_percent);
    end

    always @(posedge clk) begin
        if (!reset && corr_valid && corr_ready) begin
            if (expected.size() == 0) begin
                report_error("beat with no codeword expected");
            end else if (corr_header) begin
                entry_index = 0;
                if (corr_codeword != 4'(expected[0].codeword) || corr_fail != expected[0].fail
                    || int'(corr_count) != expected[0].count) begin
                    report_error($sformatf("%s: header codeword %0d fail %0d count %0d, expected %0d %0d %0d",
                                           expected[0].name, corr_codeword, corr_fail, corr_count,
                                           expected[0].codeword, expected[0].fail, expected[0].count));
                end
                if (corr_count == 6'd0) begin
                    $display("case %-28s f %2d e %2d fail %0d count %2d", expected[0].name,
                             expected[0].erasures, expected[0].errors, corr_fail, corr_count);
                    void'(expected.pop_front());
                end
            end else begin
                if (entry_index >= expected[0].count) begin
                    report_error($sformatf("%s: extra entry at %0d", expected[0].name, corr_position));
                end else if (int'(corr_position) != expected[0].position[entry_index]
                             || int'(corr_value) != expected[0].value[entry_index]) begin
                    report_error($sformatf("%s: entry %0d is (%0d, %0d), expected (%0d, %0d)",
                                           expected[0].name, entry_index, corr_position, corr_value,
                                           expected[0].position[entry_index], expected[0].value[entry_index]));
                end
                entry_index++;
                if (entry_index == int'(corr_count)) begin
                    $display("case %-28s f %2d e %2d fail %0d count %2d", expected[0].name,
                             expected[0].erasures, expected[0].errors, corr_fail, corr_count);
                    void'(expected.pop_front());
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Cycle counts
    // -----------------------------------------------------------------------
    // Steps are timed from the solver's own step counter, and a codeword's
    // Chien period from one key transfer to the next.
    int         cycle = 0;
    int         step_start;
    int         step_longest;
    int         solve_start;
    int         last_solve;
    int         last_step_longest;
    int         key_times [$];
    logic [5:0] previous_step;
    logic       previous_solve = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (int'(u_solver.state) == 1 && u_solver.phase == 2'd0) begin
                solve_start  = cycle;
                step_longest = 0;
            end
            if (int'(u_solver.state) == 2 && !previous_solve) begin
                step_start = cycle;
            end else if (previous_solve && u_solver.next_step != previous_step) begin
                if (cycle - step_start > step_longest) begin
                    step_longest = cycle - step_start;
                end
                step_start = cycle;
            end
            if (int'(u_solver.state) == 3 && previous_solve) begin
                last_solve        = cycle - solve_start;
                last_step_longest = step_longest;
                if (step_longest > STEP_LIMIT) begin
                    report_error($sformatf("solver step took %0d cycles", step_longest));
                end
            end
            previous_solve = (int'(u_solver.state) == 2);
            previous_step  = u_solver.next_step;
            if (key_valid && key_ready) begin
                key_times.push_back(cycle);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Directed locators
    // -----------------------------------------------------------------------
    // Lambda is built from its roots and the evaluator as the coefficients
    // 46..91 of Lambda(x) S(x), both by plain polynomial products.
    task automatic send_direct(input string name, input int places [$], input bit expect_fail);
        int    lambda [P+1];
        int    product [2*P+1];
        int    s [P];
        case_t c;

        for (int i = 0; i <= parity; i++) begin
            lambda[i] = 0;
        end
        lambda[0] = 1;
        for (int n = 0; n < places.size(); n++) begin
            for (int i = parity; i >= 1; i--) begin
                lambda[i] = lambda[i] ^ gmul(lambda[i-1], gpow(places[n]));
            end
        end
        for (int m = 0; m < parity; m++) begin
            s[m] = 0;
            for (int n = 0; n < places.size(); n++) begin
                s[m] = s[m] ^ gmul(100 + n, gpow(m * places[n]));
            end
        end
        for (int i = 0; i <= 2 * parity; i++) begin
            product[i] = 0;
        end
        for (int i = 0; i <= parity; i++) begin
            for (int m = 0; m < parity; m++) begin
                product[i+m] = product[i+m] ^ gmul(lambda[i], s[m]);
            end
        end

        c.name     = name;
        c.codeword = case_total % 12;
        c.erasures = 0;
        c.errors   = places.size();
        c.fail     = expect_fail;
        c.count    = 0;
        if (!expect_fail) begin
            for (int d = symbols - 1; d >= 0; d--) begin
                for (int n = 0; n < places.size(); n++) begin
                    if (places[n] == d) begin
                        c.position[c.count] = d;
                        c.value[c.count]    = 100 + n;
                        c.count++;
                    end
                end
            end
        end
        case_total++;

        expected.push_back(c);
        @(negedge clk);
        for (int i = 0; i <= parity; i++) begin
            direct_locator[11*i +: 11] = 11'(lambda[i]);
        end
        for (int i = 0; i < parity; i++) begin
            direct_evaluator[11*i +: 11] = 11'(product[parity+i]);
        end
        direct_codeword = 4'(c.codeword);
        direct_length   = 6'(places.size());
        direct_valid    = 1'b1;
        while (!key_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        direct_valid = 1'b0;
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    initial begin
        int places [$];
        int gaps   [$];
        int total;

        build_field();
        reset            = 1'b1;
        synd_valid       = 1'b0;
        direct           = 1'b0;
        direct_valid     = 1'b0;
        erasure_overflow = 1'b0;
        repeat (5) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);

        // Errors-and-erasures reach at the design review's points
        add_case("dr1 f24 e2", 24, 2, 0);
        send_all();
        wait_drained();
        add_case("dr1 f30 e1", 30, 1, 0);
        add_case("dr1 f2 e22", 2, 22, 0);
        add_case("dr1 f46 e0", 46, 0, 0);
        send_all();
        wait_drained();
        add_case("dr1 f0 e23", 0, 23, 0);
        send_all();
        wait_drained();
        $display("solver f0 e23: %0d cycles, longest step %0d", last_solve, last_step_longest);
        add_case("dr2 f46 e0", 46, 0, 0);
        send_all();
        wait_drained();
        $display("solver f46 e0: %0d cycles, longest step %0d", last_solve, last_step_longest);

        // Edges of the reach and beyond it
        add_case("clean", 0, 0, 0);
        add_case("f1 e0", 1, 0, 0);
        add_case("f0 e1", 0, 1, 0);
        add_case("f44 e1", 44, 1, 0);
        add_case("f45 e0", 45, 0, 0);
        add_case("f20 e13", 20, 13, 0);
        add_case("beyond f0 e24", 0, 24, 0);
        add_case("beyond f10 e30", 10, 30, 0);
        add_case("beyond f20 e14", 20, 14, 0);
        add_case("overflow errors only e23", 0, 23, 1);
        add_case("overflow errors only e5", 0, 5, 1);
        send_all();
        wait_drained();

        // Locator roots outside the shortened code
        places = {1902, 700, 3};
        add_pattern_case("dr9 syndromes root 1902", places, 1);
        places = {2046, 1000, 1900};
        add_pattern_case("root 2046", places, 1);
        places = {1900, 0, 1899, 1898};
        add_pattern_case("roots at both ends", places, 0);
        send_all();
        wait_drained();

        direct = 1'b1;
        places = {1902, 300, 7};
        send_direct("dr9 locator root 1902", places, 1);
        places = {1900, 1235, 0};
        send_direct("locator inside the code", places, 0);
        places = {1901, 1903, 1904, 1000};
        send_direct("locator roots 1901 1903 1904", places, 1);
        wait_drained();
        direct = 1'b0;

        // Back-to-back codewords with a stalling output
        ready_percent = 60;
        for (int n = 0; n < stream_total; n++) begin
            int f;
            int e;
            f = random_below(P + 1);
            e = random_below((P - f) / 2 + 1);
            add_case($sformatf("stream %0d", n), f, e, 0);
        end
        key_times.delete();
        send_all();
        wait_drained();
        ready_percent = 100;

        for (int n = 1; n < key_times.size(); n++) begin
            gaps.push_back(key_times[n] - key_times[n-1]);
        end
        gaps.sort();
        total = 0;
        foreach (gaps[n]) begin
            total += gaps[n];
        end
        if (gaps.size() > 0) begin
            $display("chien period: min %0d max %0d mean %0d cycles over %0d codewords",
                     gaps[0], gaps[gaps.size()-1], total / gaps.size(), gaps.size());
        end

        finished = 1'b1;
        $finish;
    end

    initial begin
        #2000000;
        report_error("time-out");
        $finish;
    end

    // The verdict is printed last, after the simulator's own finish line.
    final begin
        if (!finished) begin
            report_error("simulation ended early");
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", failures);
        end
    end

endmodule
