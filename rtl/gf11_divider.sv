// ---------------------------------------------------------------------------
// gf11_divider.sv : pipelined GF(2^11) division
// ---------------------------------------------------------------------------
module gf11_divider
    import willet_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        in_valid,
    input  gf11_t       numerator,
    input  gf11_t       denominator,
    input  logic [10:0] in_tag,

    output logic        out_valid,
    output gf11_t       quotient,
    output logic [10:0] out_tag,
    output logic        busy
);

    localparam int STAGES = 6;

    // a -> a^(2^count) as a constant matrix
    function automatic gf11_matrix_t frobenius_matrix(input int count);
        gf11_matrix_t matrix;
        gf11_t        column;
        matrix = '0;
        for (int t = 0; t < 11; t++) begin
            column = 11'(1) << t;
            for (int i = 0; i < count; i++) begin
                column = gf11_mul(column, column);
            end
            for (int b = 0; b < 11; b++) begin
                if (((column >> b) & 11'h001) != 11'h000) begin
                    matrix = matrix | (121'(1) << (11 * b + t));
                end
            end
        end
        return matrix;
    endfunction

    localparam gf11_matrix_t SQUARE   = frobenius_matrix(1);
    localparam gf11_matrix_t SQUARE_2 = frobenius_matrix(2);
    localparam gf11_matrix_t SQUARE_5 = frobenius_matrix(5);

    logic [STAGES-1:0] valid;
    logic [10:0]       tag [STAGES];
    gf11_t             dividend [STAGES-1];
    gf11_t             divisor  [3];
    gf11_t             power_1;
    gf11_t             power_3;
    gf11_t             power_15;
    gf11_t             power_31;
    gf11_t             power_1023;
    gf11_t             result;

    // Valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-2:0], in_valid};
        end
    end

    // Operands and tags
    always_ff @(posedge clk) begin
        tag[0]      <= in_tag;
        dividend[0] <= numerator;
        divisor[0]  <= denominator;
        for (int s = 1; s < STAGES; s++) begin
            tag[s] <= tag[s-1];
        end
        for (int s = 1; s < STAGES - 1; s++) begin
            dividend[s] <= dividend[s-1];
        end
        for (int s = 1; s < 3; s++) begin
            divisor[s] <= divisor[s-1];
        end
    end

    // Inverse chain and product
    // The inverse is d^(2^11 - 2), built by the Itoh-Tsujii chain d^3, d^15,
    // d^31, d^1023 and a last squaring, with one multiplier in each stage.
    assign power_1 = divisor[0];

    always_ff @(posedge clk) begin
        power_3    <= gf11_mul(gf11_apply(power_1, SQUARE), power_1);
        power_15   <= gf11_mul(gf11_apply(power_3, SQUARE_2), power_3);
        power_31   <= gf11_mul(gf11_apply(power_15, SQUARE), divisor[2]);
        power_1023 <= gf11_mul(gf11_apply(power_31, SQUARE_5), power_31);
        result     <= gf11_mul(gf11_apply(power_1023, SQUARE), dividend[4]);
    end

    assign out_valid = valid[STAGES-1];
    assign quotient  = result;
    assign out_tag   = tag[STAGES-1];
    assign busy      = |valid;

endmodule
