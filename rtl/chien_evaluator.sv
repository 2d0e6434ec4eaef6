// ---------------------------------------------------------------------------
// chien_evaluator.sv : polynomial value at one Chien lane
// ---------------------------------------------------------------------------
module chien_evaluator
    import willet_pkg::*;
#(
    parameter int COUNT  = 24,
    parameter int BASE   = 0,
    parameter int STRIDE = 2,
    parameter int STEP   = 0,
    parameter int BLOCK  = 4
) (
    input  logic [COUNT*RS_SYMBOL_BITS-1:0] coefficients,
    output gf11_t                           value
);

    // The value is the sum of c_n alpha^(STEP (BASE + STRIDE n)). Each block
    // of coefficients is summed with the small powers of alpha^(STEP STRIDE),
    // which are sparse matrices, and then scaled once by a dense one. This
    // saves about a quarter of the cells of one dense constant per coefficient.
    localparam int BLOCKS = (COUNT + BLOCK - 1) / BLOCK;

    gf11_t block_value [BLOCKS];

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        localparam gf11_matrix_t SCALE = gf11_const_matrix(gf11_pow_alpha(STEP * (BASE + STRIDE * BLOCK * b)));

        gf11_t partial [BLOCK];

        for (genvar t = 0; t < BLOCK; t++) begin : g_term
            localparam int           INDEX = BLOCK * b + t;
            localparam gf11_matrix_t POWER = gf11_const_matrix(gf11_pow_alpha(STEP * STRIDE * t));

            gf11_t term;

            if (INDEX < COUNT) begin : g_coefficient
                assign term = gf11_apply(coefficients[INDEX*RS_SYMBOL_BITS +: RS_SYMBOL_BITS], POWER);
            end else begin : g_pad
                assign term = 11'h000;
            end

            if (t == 0) begin : g_first
                assign partial[t] = term;
            end else begin : g_next
                assign partial[t] = partial[t-1] ^ term;
            end
        end

        assign block_value[b] = gf11_apply(partial[BLOCK-1], SCALE);
    end

    always_comb begin
        value = 11'h000;
        for (int b = 0; b < BLOCKS; b++) begin
            value = value ^ block_value[b];
        end
    end

endmodule
