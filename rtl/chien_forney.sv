// ---------------------------------------------------------------------------
// chien_forney.sv : Chien search, Forney values and correction list
// ---------------------------------------------------------------------------
module chien_forney
    import willet_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    input  logic         key_valid,
    output logic         key_ready,
    input  logic [3:0]   key_codeword,
    input  logic [516:0] key_locator,
    input  logic [505:0] key_evaluator,
    input  logic [5:0]   key_length,
    input  logic [5:0]   key_erasures,

    output logic         corr_valid,
    input  logic         corr_ready,
    output logic         corr_header,
    output logic [3:0]   corr_codeword,
    output logic         corr_fail,
    output logic [5:0]   corr_count,
    output logic [10:0]  corr_position,
    output logic [10:0]  corr_value
);

    // -----------------------------------------------------------------------
    // Sizes
    // -----------------------------------------------------------------------
    localparam int LANES           = 5;
    localparam int LOCATOR_TERMS   = RS_PARITY + 1;
    localparam int EVALUATOR_TERMS = RS_PARITY;
    localparam int EVEN_TERMS      = (LOCATOR_TERMS + 1) / 2;
    localparam int ODD_TERMS       = LOCATOR_TERMS / 2;
    localparam int LAST_GROUP      = (RS_N - 1) / LANES;
    localparam int LAST_ADVANCE    = LAST_GROUP + 3;
    localparam int LIST_ENTRIES    = RS_PARITY;

    // Lanes 0..2 see positions 5t..5t+2 of the coefficients at advance t.
    // Lanes 3 and 4 see 5t-2 and 5t-1, the tail of the previous group, so
    // every lane multiplies by alpha^(+-i) or alpha^(+-2i) only.
    function automatic int lane_step(input int lane);
        case (lane)
            1:       return -1;
            2:       return -2;
            3:       return 2;
            4:       return 1;
            default: return 0;
        endcase
    endfunction

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        DRAIN,
        COMMIT
    } state_t;

    state_t state;
    logic   load;
    logic   advance;
    logic   stall;

    assign key_ready = (state == IDLE);
    assign load      = key_valid && key_ready;

    // -----------------------------------------------------------------------
    // Coefficient registers
    // -----------------------------------------------------------------------
    logic  scan_clk;
    gf11_t locator   [LOCATOR_TERMS];
    gf11_t evaluator [EVALUATOR_TERMS];

    clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (load | advance),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (scan_clk)
    );

    // Lambda_i steps by alpha^(-5i). The solver leaves the high evaluator
    // (coefficients 46..91 of Lambda S), and at a root X it equals X^46 times
    // the low one. It is therefore evaluated as x^46 Omega_h(x), and its
    // coefficient i steps by alpha^(-5(i+46)).
    for (genvar i = 0; i < LOCATOR_TERMS; i++) begin : g_locator
        localparam gf11_matrix_t STEP = gf11_const_matrix(gf11_pow_alpha(-LANES * i));
        always_ff @(posedge scan_clk) begin
            if (load) begin
                locator[i] <= key_locator[i*RS_SYMBOL_BITS +: RS_SYMBOL_BITS];
            end else begin
                locator[i] <= gf11_apply(locator[i], STEP);
            end
        end
    end

    for (genvar i = 0; i < EVALUATOR_TERMS; i++) begin : g_evaluator
        localparam gf11_matrix_t STEP = gf11_const_matrix(gf11_pow_alpha(-LANES * (i + RS_PARITY)));
        always_ff @(posedge scan_clk) begin
            if (load) begin
                evaluator[i] <= key_evaluator[i*RS_SYMBOL_BITS +: RS_SYMBOL_BITS];
            end else begin
                evaluator[i] <= gf11_apply(evaluator[i], STEP);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lane sums
    // -----------------------------------------------------------------------
    logic [EVEN_TERMS*RS_SYMBOL_BITS-1:0]      even_terms;
    logic [ODD_TERMS*RS_SYMBOL_BITS-1:0]       odd_terms;
    logic [EVALUATOR_TERMS*RS_SYMBOL_BITS-1:0] evaluator_terms;
    gf11_t                                     even_sum      [LANES];
    gf11_t                                     odd_sum       [LANES];
    gf11_t                                     numerator_sum [LANES];

    always_comb begin
        for (int n = 0; n < EVEN_TERMS; n++) begin
            even_terms[n*RS_SYMBOL_BITS +: RS_SYMBOL_BITS] = locator[2*n];
        end
        for (int n = 0; n < ODD_TERMS; n++) begin
            odd_terms[n*RS_SYMBOL_BITS +: RS_SYMBOL_BITS] = locator[2*n+1];
        end
        for (int n = 0; n < EVALUATOR_TERMS; n++) begin
            evaluator_terms[n*RS_SYMBOL_BITS +: RS_SYMBOL_BITS] = evaluator[n];
        end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        chien_evaluator #(
            .COUNT  (EVEN_TERMS),
            .BASE   (0),
            .STRIDE (2),
            .STEP   (lane_step(k))
        ) u_even (
            .coefficients (even_terms),
            .value        (even_sum[k])
        );

        chien_evaluator #(
            .COUNT  (ODD_TERMS),
            .BASE   (1),
            .STRIDE (2),
            .STEP   (lane_step(k))
        ) u_odd (
            .coefficients (odd_terms),
            .value        (odd_sum[k])
        );

        chien_evaluator #(
            .COUNT  (EVALUATOR_TERMS),
            .BASE   (RS_PARITY),
            .STRIDE (1),
            .STEP   (lane_step(k))
        ) u_numerator (
            .coefficients (evaluator_terms),
            .value        (numerator_sum[k])
        );
    end

    // -----------------------------------------------------------------------
    // Sum and root stages
    // -----------------------------------------------------------------------
    // Lanes 0..2 wait one advance in the head registers so that stage 2
    // holds all five positions of one group.
    gf11_t       head_even      [3];
    gf11_t       head_odd       [3];
    gf11_t       head_numerator [3];
    gf11_t       sum_even       [LANES];
    gf11_t       sum_odd        [LANES];
    gf11_t       sum_numerator  [LANES];
    logic [4:0]  root_found;
    logic [2:0]  root_count;
    logic [2:0]  lane_roots;
    logic [4:0]  lane_found;
    logic [4:0]  root_odd_zero;
    logic [4:0]  root_value_zero;
    gf11_t       root_odd       [LANES];
    gf11_t       root_numerator [LANES];

    logic [8:0]  group;
    logic [10:0] group_position;
    logic        sum_valid;
    logic [10:0] sum_position;
    logic        root_valid;
    logic [10:0] root_position [LANES];
    logic [4:0]  lane_valid;

    // Only position 1,900 of the last group is inside the code.
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            lane_valid[k] = sum_valid && ((sum_position != 11'(LAST_GROUP * LANES)) || (k == 0));
        end
    end

    always_comb begin
        lane_roots = 3'd0;
        for (int k = 0; k < LANES; k++) begin
            lane_found[k] = lane_valid[k] && ((sum_even[k] ^ sum_odd[k]) == 11'h000);
            lane_roots    = lane_roots + 3'(lane_found[k]);
        end
    end

    always_ff @(posedge scan_clk) begin
        root_found <= lane_found;
        root_count <= lane_roots;
        for (int k = 0; k < 3; k++) begin
            head_even[k]      <= even_sum[k];
            head_odd[k]       <= odd_sum[k];
            head_numerator[k] <= numerator_sum[k];
            sum_even[k]       <= head_even[k];
            sum_odd[k]        <= head_odd[k];
            sum_numerator[k]  <= head_numerator[k];
        end
        for (int k = 3; k < LANES; k++) begin
            sum_even[k]      <= even_sum[k];
            sum_odd[k]       <= odd_sum[k];
            sum_numerator[k] <= numerator_sum[k];
        end
        for (int k = 0; k < LANES; k++) begin
            root_odd_zero[k]   <= (sum_odd[k] == 11'h000);
            root_value_zero[k] <= (sum_numerator[k] == 11'h000);
            root_odd[k]        <= sum_odd[k];
            root_numerator[k]  <= sum_numerator[k];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid  <= 1'b0;
            root_valid <= 1'b0;
        end else if (load) begin
            sum_valid  <= 1'b0;
            root_valid <= 1'b0;
        end else if (advance) begin
            sum_valid  <= (group != 9'd0) && (group <= 9'(LAST_GROUP + 1));
            root_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            group          <= 9'd0;
            group_position <= 11'd0;
        end else if (advance) begin
            group          <= group + 9'd1;
            group_position <= group_position + 11'(LANES);
            sum_position   <= group_position - 11'(LANES);
            for (int k = 0; k < LANES; k++) begin
                root_position[k] <= sum_position + 11'(k);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Root selection
    // -----------------------------------------------------------------------
    // A group with several nonzero error values holds the scan, and one root
    // a cycle goes to the shared divider, lowest position first.
    logic [4:0]  served;
    logic [4:0]  pending;
    logic [4:0]  select;
    logic [10:0] select_position;
    gf11_t       select_numerator;
    gf11_t       select_odd;
    logic        divide_valid;

    assign pending = root_valid ? (root_found & ~root_value_zero & ~served) : 5'b00000;

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            select[k] = pending[k] && ((pending & ((5'b00001 << k) - 5'b00001)) == 5'b00000);
        end
    end

    assign stall   = |(pending & ~select);
    assign advance = (state == SCAN) && !stall;

    always_comb begin
        select_position  = 11'h000;
        select_numerator = 11'h000;
        select_odd       = 11'h000;
        for (int k = 0; k < LANES; k++) begin
            select_position  = select_position | (root_position[k] & {11{select[k]}});
            select_numerator = select_numerator | (root_numerator[k] & {11{select[k]}});
            select_odd       = select_odd | (root_odd[k] & {11{select[k]}});
        end
    end

    assign divide_valid = |pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            served <= 5'b00000;
        end else if (load || advance) begin
            served <= 5'b00000;
        end else begin
            served <= served | select;
        end
    end

    // -----------------------------------------------------------------------
    // Forney division
    // -----------------------------------------------------------------------
    logic        value_valid;
    gf11_t       error_value;
    logic [10:0] value_position;
    logic        divider_busy;

    gf11_divider u_divider (
        .clk         (clk),
        .reset       (reset),
        .in_valid    (divide_valid),
        .numerator   (select_numerator),
        .denominator (select_odd),
        .in_tag      (select_position),
        .out_valid   (value_valid),
        .quotient    (error_value),
        .out_tag     (value_position),
        .busy        (divider_busy)
    );

    // -----------------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------------
    logic [3:0] codeword;
    logic       length_fail;
    logic       odd_zero_seen;
    logic [5:0] root_total;
    logic [5:0] value_total;
    logic [5:0] degree;
    logic [6:0] root_sum;
    logic       fail;
    logic       reader_full;
    logic       list_write;

    assign root_sum   = 7'(root_total) + 7'(root_count);
    assign list_write = value_valid && (value_total != 6'(LIST_ENTRIES));

    // Zero coefficients stay zero while stepping, so the degree is taken from
    // the live registers over three stages: nonzero flags, the top group of
    // eight, then the top coefficient inside it. It settles long before the
    // verdict.
    logic [47:0] nonzero;
    logic [2:0]  top_group;
    logic [7:0]  top_flags;

    always_ff @(posedge clk) begin
        nonzero <= '0;
        for (int i = 0; i < LOCATOR_TERMS; i++) begin
            nonzero[i] <= (locator[i] != 11'h000);
        end
    end

    always_ff @(posedge clk) begin
        top_group <= 3'd0;
        for (int g = 1; g < 6; g++) begin
            if (|nonzero[8*g +: 8]) begin
                top_group <= 3'(g);
            end
        end
    end

    assign top_flags = nonzero[8*top_group +: 8];

    always_ff @(posedge clk) begin
        degree <= {top_group, 3'd0};
        for (int n = 1; n < 8; n++) begin
            if (top_flags[n]) begin
                degree <= {top_group, 3'(n)};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            codeword      <= key_codeword;
            length_fail   <= ({1'b0, key_length, 1'b0} > 8'(RS_PARITY) + {2'b00, key_erasures});
            odd_zero_seen <= 1'b0;
            root_total    <= 6'd0;
            value_total   <= 6'd0;
        end else begin
            if (advance && root_valid) begin
                root_total    <= (root_sum > 7'd63) ? 6'd63 : root_sum[5:0];
                odd_zero_seen <= odd_zero_seen | (|(root_found & root_odd_zero));
            end
            if (list_write) begin
                value_total <= value_total + 6'd1;
            end
        end
    end

    assign fail = length_fail || odd_zero_seen || (root_total != degree);

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (load) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (advance && group == 9'(LAST_ADVANCE)) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!divider_busy) begin
                        state <= COMMIT;
                    end
                end
                COMMIT: begin
                    if (!reader_full) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Correction list
    // -----------------------------------------------------------------------
    // Two banks of shift registers. The writing bank shifts up as values
    // arrive in ascending position, so entry 0 of the reading bank is always
    // the highest remaining position, which is the next one in stream order.
    logic        write_bank;
    logic        commit;
    logic        accept;
    logic        read_shift;
    logic        header_pending;
    logic [5:0]  remaining;
    logic        reader_fail;
    logic [5:0]  reader_count;
    logic [3:0]  reader_codeword;
    logic [10:0] head_position [2];
    gf11_t       head_value    [2];

    assign commit     = (state == COMMIT) && !reader_full;
    assign accept     = corr_valid && corr_ready;
    assign read_shift = accept && !header_pending;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic        bank_clk;
        logic        writing;
        logic [10:0] list_position [LIST_ENTRIES];
        gf11_t       list_value    [LIST_ENTRIES];

        assign writing = (write_bank == 1'(b));

        clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (writing ? list_write : read_shift),
            .test_enable (test_enable),
            .reset       (reset),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            for (int n = 0; n < LIST_ENTRIES; n++) begin
                if (writing) begin
                    if (n == 0) begin
                        list_position[n] <= value_position;
                        list_value[n]    <= error_value;
                    end else begin
                        list_position[n] <= list_position[n-1];
                        list_value[n]    <= list_value[n-1];
                    end
                end else begin
                    if (n == LIST_ENTRIES - 1) begin
                        list_position[n] <= 11'h000;
                        list_value[n]    <= 11'h000;
                    end else begin
                        list_position[n] <= list_position[n+1];
                        list_value[n]    <= list_value[n+1];
                    end
                end
            end
        end

        assign head_position[b] = list_position[0];
        assign head_value[b]    = list_value[0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_bank     <= 1'b0;
            reader_full    <= 1'b0;
            header_pending <= 1'b0;
            remaining      <= 6'd0;
        end else if (commit) begin
            write_bank     <= ~write_bank;
            reader_full    <= 1'b1;
            header_pending <= 1'b1;
            remaining      <= fail ? 6'd0 : value_total;
        end else if (accept) begin
            if (header_pending) begin
                header_pending <= 1'b0;
                if (remaining == 6'd0) begin
                    reader_full <= 1'b0;
                end
            end else begin
                remaining <= remaining - 6'd1;
                if (remaining == 6'd1) begin
                    reader_full <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            reader_codeword <= codeword;
            reader_fail     <= fail;
            reader_count    <= fail ? 6'd0 : value_total;
        end
    end

    // -----------------------------------------------------------------------
    // Output
    // -----------------------------------------------------------------------
    assign corr_valid    = reader_full;
    assign corr_header   = header_pending;
    assign corr_codeword = reader_codeword;
    assign corr_fail     = reader_fail;
    assign corr_count    = reader_count;
    assign corr_position = head_position[~write_bank];
    assign corr_value    = head_value[~write_bank];

endmodule
