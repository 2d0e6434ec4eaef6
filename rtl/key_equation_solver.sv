// ---------------------------------------------------------------------------
// key_equation_solver.sv : folded errors-and-erasures key-equation solver
// ---------------------------------------------------------------------------
module key_equation_solver
    import willet_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         synd_valid,
    output logic         synd_ready,
    input  logic [3:0]   synd_codeword,
    input  logic [505:0] syndromes,
    input  logic [5:0]   erasure_count,
    input  logic         erasure_overflow,
    input  logic [505:0] erasure_locators,

    output logic         key_valid,
    input  logic         key_ready,
    output logic [3:0]   key_codeword,
    output logic [516:0] key_locator,
    output logic [505:0] key_evaluator,
    output logic [5:0]   key_length,
    output logic [5:0]   key_erasures
);

    // -----------------------------------------------------------------------
    // Cell layout
    // -----------------------------------------------------------------------
    // Cell c holds coefficient c of x^-r Lambda(x) (S(x) + x^92). After the
    // 46 steps cells 0..45 hold the high evaluator and cells 46..92 Lambda.
    // Lane l updates cells l, l+24, l+48, l+72 in phases 0..3, so cell 0 (the
    // next discrepancy) is always the first one written in a step.
    localparam int LANES      = 24;
    localparam int PHASES     = 4;
    localparam int CELLS      = 93;
    localparam int TOP_CELL   = 92;
    localparam int STEPS      = RS_PARITY;
    localparam int COPIES     = 4;
    localparam int LANES_COPY = LANES / COPIES;

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        SOLVE,
        DONE
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [1:0]  phase;
    logic [1:0]  phase_next;
    logic        step_end_next;
    logic [5:0]  erasures;
    logic [5:0]  length;
    logic [3:0]  codeword;
    logic        swap;
    gf11_t       discrepancy;
    gf11_t       scalar_a [COPIES];
    gf11_t       scalar_b [COPIES];

    logic        loading;
    logic        running;
    logic        step_end;

    assign loading  = (state == LOAD);
    assign running  = (state == LOAD) || (state == SOLVE);
    assign step_end = running && (phase == 2'd3);

    logic        start;
    logic        pending_erasing;
    logic        next_swap;

    // -----------------------------------------------------------------------
    // Lane rings
    // -----------------------------------------------------------------------
    logic  ring_clk;
    gf11_t delta [LANES][PHASES];
    gf11_t theta [LANES][PHASES];
    gf11_t delta_tail [LANES];
    gf11_t theta_tail [LANES];

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < PHASES - 1; s++) begin
                delta[l][s] <= delta[l][s+1];
                theta[l][s] <= theta[l][s+1];
            end
            delta[l][PHASES-1] <= delta_tail[l];
            theta[l][PHASES-1] <= theta_tail[l];
        end
    end

    // -----------------------------------------------------------------------
    // Lane datapath
    // -----------------------------------------------------------------------
    // Loading runs through the multipliers with scalars 0 and 1, so the
    // initial cells need no separate path into the rings.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam int COPY = l / LANES_COPY;

        gf11_t neighbor;
        gf11_t operand;
        gf11_t result;
        gf11_t initial_value;
        gf11_t phase_value [PHASES];
        logic  take_initial;
        logic  take_delta;
        logic  take_theta;
        logic  lane_follow;
        logic  lane_swap;
        logic [1:0] lane_phase;
        logic  lane_step_end;

        // Each lane keeps its own copy of the phase and of the step selects,
        // so that no control register drives the whole array. The keep
        // attribute stops synthesis from merging the copies. The operand
        // select is one-hot.
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                lane_phase    <= 2'd0;
                lane_step_end <= 1'b0;
            end else begin
                lane_phase    <= phase_next;
                lane_step_end <= step_end_next;
            end
            if (reset) begin
                take_initial <= 1'b0;
                take_delta   <= 1'b0;
                take_theta   <= 1'b0;
            end else if (start) begin
                take_initial <= 1'b1;
                take_delta   <= 1'b0;
                take_theta   <= 1'b0;
            end else if (lane_step_end) begin
                take_initial <= 1'b0;
                take_delta   <= pending_erasing;
                take_theta   <= !pending_erasing;
            end
            if (start) begin
                lane_follow <= 1'b1;
            end else if (lane_step_end) begin
                lane_follow <= pending_erasing;
                lane_swap   <= next_swap;
            end
        end

        // The last lane takes cell l+1 from the second slot of lane 0, which
        // still holds the old value. Cell 96 does not exist.
        if (l < LANES - 1) begin : g_inner
            assign neighbor = delta[l+1][0];
        end else begin : g_last
            assign neighbor = (lane_phase == 2'd3) ? 11'h000 : delta[0][1];
        end

        // Initial cells: syndromes, zeros, and the one at x^92
        for (genvar p = 0; p < PHASES; p++) begin : g_phase
            localparam int CELL = l + LANES * p;
            if (CELL < RS_PARITY) begin : g_syndrome
                assign phase_value[p] = syndromes[CELL*RS_SYMBOL_BITS +: RS_SYMBOL_BITS];
            end else if (CELL == TOP_CELL) begin : g_one
                assign phase_value[p] = 11'h001;
            end else begin : g_zero
                assign phase_value[p] = 11'h000;
            end
        end

        assign initial_value = phase_value[lane_phase];

        // Erasure step: d_i <- d_(i+1) + X d_i. Berlekamp-Massey step:
        // d_i <- gamma d_(i+1) + discrepancy theta_i.
        always_comb begin
            operand = 11'h000;
            if (take_initial) begin
                operand = operand | initial_value;
            end
            if (take_delta) begin
                operand = operand | delta[l][0];
            end
            if (take_theta) begin
                operand = operand | theta[l][0];
            end
        end

        // The scalar is the first operand, so its alpha multiples are built
        // once per copy and shared by the lanes of that copy.
        assign result        = gf11_mul(scalar_a[COPY], neighbor) ^ gf11_mul(scalar_b[COPY], operand);
        assign delta_tail[l] = result;

        // Theta follows the new cells while loading and in erasure steps, and
        // takes the shifted old cells when the length changes.
        always_comb begin
            if (lane_follow) begin
                theta_tail[l] = result;
            end else if (lane_swap) begin
                theta_tail[l] = neighbor;
            end else begin
                theta_tail[l] = theta[l][0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Step control
    // -----------------------------------------------------------------------
    // next_step is the index of the step that follows the current one, and
    // loading counts as the step before step 0. The decision for that step
    // is staged over phases 1 and 2, and only the discrepancy test is left
    // for phase 3.
    logic [5:0] next_step;
    logic [5:0] next_length;
    logic [5:0] pending_length;
    logic [6:0] reach;
    logic [5:0] swapped_length;
    logic       pending_release;
    logic       length_allows;
    gf11_t      pending_locator;
    gf11_t      locator_list [64];

    assign start = ((state == IDLE) || (state == DONE && key_ready)) && synd_valid;

    // reach is next_step + f, kept as a counter so that the length update
    // is a single subtraction in phase 0.
    always_comb begin
        if (loading) begin
            next_length = erasures;
        end else if (swap) begin
            next_length = swapped_length;
        end else begin
            next_length = length;
        end
    end

    always_comb begin
        for (int m = 0; m < 64; m++) begin
            if (m < RS_PARITY) begin
                locator_list[m] = erasure_locators[m*RS_SYMBOL_BITS +: RS_SYMBOL_BITS];
            end else begin
                locator_list[m] = 11'h000;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            next_step <= 6'd0;
        end else if (step_end) begin
            next_step <= next_step + 6'd1;
        end
        if (loading && phase == 2'd1) begin
            reach <= {1'b0, erasures};
        end else if (step_end) begin
            reach <= reach + 7'd1;
        end
        if (running && phase == 2'd0) begin
            swapped_length <= reach[5:0] - length;
        end
        if (running && phase == 2'd1) begin
            pending_length <= next_length;
        end
        if (running && phase == 2'd2) begin
            pending_erasing <= (next_step < erasures);
            pending_release <= (next_step == ((erasures == 6'd0) ? 6'd0 : erasures - 6'd1));
            length_allows   <= ({pending_length, 1'b0} <= reach);
            pending_locator <= locator_list[next_step];
        end
    end

    assign next_swap = !pending_erasing && (discrepancy != 11'h000) && length_allows;

    // The beat stays on the port until its last erasure locator is taken.
    assign synd_ready = step_end && pending_release;

    always_comb begin
        state_next = state;
        phase_next = phase;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = LOAD;
                    phase_next = 2'd0;
                end
            end
            LOAD: begin
                phase_next = phase + 2'd1;
                if (phase == 2'd3) begin
                    state_next = SOLVE;
                end
            end
            SOLVE: begin
                phase_next = phase + 2'd1;
                if (phase == 2'd3 && next_step == 6'(STEPS)) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (start) begin
                    state_next = LOAD;
                    phase_next = 2'd0;
                end else if (key_ready) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign step_end_next = ((state_next == LOAD) || (state_next == SOLVE)) && (phase_next == 2'd3);

    // The keep attribute stops synthesis from merging this register with a
    // lane's phase copy, which would put the central control on that lane's
    // corner of the die.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            phase <= 2'd0;
        end else begin
            state <= state_next;
            phase <= phase_next;
        end
    end

    // Codeword parameters
    always_ff @(posedge clk) begin
        if (loading && phase == 2'd0) begin
            codeword <= synd_codeword;
            erasures <= erasure_overflow ? 6'd0 : erasure_count;
        end
    end

    // Discrepancy and step scalars
    always_ff @(posedge clk) begin
        if (running && phase == 2'd0) begin
            discrepancy <= delta_tail[0];
        end
        if (start) begin
            for (int c = 0; c < COPIES; c++) begin
                scalar_a[c] <= 11'h000;
                scalar_b[c] <= 11'h001;
            end
        end else if (step_end) begin
            swap   <= next_swap;
            length <= pending_length;
            for (int c = 0; c < COPIES; c++) begin
                scalar_b[c] <= pending_erasing ? pending_locator : discrepancy;
                if (loading) begin
                    scalar_a[c] <= 11'h001;
                end else if (swap) begin
                    scalar_a[c] <= scalar_b[c];
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------------
    assign key_valid    = (state == DONE);
    assign key_codeword = codeword;
    assign key_length   = length;
    assign key_erasures = erasures;

    for (genvar c = 0; c < CELLS; c++) begin : g_result
        if (c < RS_PARITY) begin : g_evaluator
            assign key_evaluator[c*RS_SYMBOL_BITS +: RS_SYMBOL_BITS] = delta[c % LANES][c / LANES];
        end else begin : g_locator
            assign key_locator[(c-RS_PARITY)*RS_SYMBOL_BITS +: RS_SYMBOL_BITS] = delta[c % LANES][c / LANES];
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset && loading && phase == 2'd0) begin
            assert (erasure_overflow || erasure_count <= 6'(RS_PARITY))
                else $error("erasure count %0d above 46", erasure_count);
        end
    end

endmodule
