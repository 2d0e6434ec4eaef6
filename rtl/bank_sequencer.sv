// ---------------------------------------------------------------------------
// bank_sequencer.sv : refill, iterate and drain hand-overs of two banks
// ---------------------------------------------------------------------------
module bank_sequencer (
    input  logic       clk,
    input  logic       reset,

    // Block writer
    input  logic       fill_done,
    input  logic       fill_bank,
    output logic [1:0] bank_free,

    // Iteration engine
    output logic       engine_start,
    output logic       engine_bank,
    input  logic       engine_done,

    // Drain
    output logic       drain_start,
    output logic       drain_bank,
    input  logic       drain_busy
);

    typedef enum logic [1:0] {
        BANK_FREE,
        BANK_FULL,
        BANK_ITERATING,
        BANK_ITERATED
    } bank_state_t;

    bank_state_t bank_state [2];
    logic        iterate_next;
    logic        drain_next;
    logic        engine_busy;
    logic        flags_waiting;

    // The engine keeps one set of fail flags, so it starts the next block
    // only after the drain has taken the flags of the previous one.
    assign flags_waiting = (bank_state[0] == BANK_ITERATED) | (bank_state[1] == BANK_ITERATED);

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
            iterate_next  <= 1'b0;
            drain_next    <= 1'b0;
            engine_busy   <= 1'b0;
            engine_start  <= 1'b0;
            engine_bank   <= 1'b0;
            drain_start   <= 1'b0;
            drain_bank    <= 1'b0;
        end else begin
            // Refill complete
            if (fill_done) begin
                bank_state[fill_bank] <= BANK_FULL;
            end

            // Refill to iterate
            engine_start <= 1'b0;
            if (!engine_busy && !engine_start && !flags_waiting
                && bank_state[iterate_next] == BANK_FULL) begin
                engine_start <= 1'b1;
                engine_bank  <= iterate_next;
            end
            if (engine_start) begin
                bank_state[engine_bank] <= BANK_ITERATING;
                engine_busy             <= 1'b1;
                iterate_next            <= ~iterate_next;
            end

            // Iterate to drain
            if (engine_done) begin
                bank_state[engine_bank] <= BANK_ITERATED;
                engine_busy             <= 1'b0;
            end
            drain_start <= 1'b0;
            if (!drain_busy && !drain_start && bank_state[drain_next] == BANK_ITERATED) begin
                drain_start <= 1'b1;
                drain_bank  <= drain_next;
            end
            if (drain_start) begin
                bank_state[drain_bank] <= BANK_FREE;
                drain_next             <= ~drain_next;
            end
        end
    end

    assign bank_free[0] = bank_state[0] == BANK_FREE;
    assign bank_free[1] = bank_state[1] == BANK_FREE;

    always_ff @(posedge clk) begin
        if (!reset && fill_done) begin
            assert (bank_state[fill_bank] == BANK_FREE)
            else $error("bank_sequencer: refill of a bank that is not free");
        end
    end

endmodule
