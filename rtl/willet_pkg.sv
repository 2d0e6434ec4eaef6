// ---------------------------------------------------------------------------
// willet_pkg.sv : code constants and Galois field functions
// ---------------------------------------------------------------------------
package willet_pkg;

    // -----------------------------------------------------------------------
    // Product block
    // -----------------------------------------------------------------------
    localparam int MATRIX_ROWS      = 510;
    localparam int MATRIX_COLUMNS   = 512;
    localparam int INFO_ROWS        = 500;
    localparam int INFO_COLUMNS     = 502;
    localparam int INFO_BITS        = INFO_ROWS * INFO_COLUMNS;

    // -----------------------------------------------------------------------
    // Outer RS(1901,1855) code
    // -----------------------------------------------------------------------
    localparam int RS_SYMBOL_BITS   = 11;
    localparam int RS_N             = 1901;
    localparam int RS_K             = 1855;
    localparam int RS_PARITY        = RS_N - RS_K;
    localparam int RS_T             = RS_PARITY / 2;
    localparam int RS_CODEWORDS     = 12;
    localparam int RS_CODEWORD_BITS = RS_N * RS_SYMBOL_BITS;
    localparam int RS_PAD_BITS      = INFO_BITS - RS_CODEWORDS * RS_CODEWORD_BITS;

    typedef logic [10:0] gf11_t;
    typedef logic [8:0]  gf9_t;

    // -----------------------------------------------------------------------
    // GF(2^11), p(x) = x^11 + x^2 + 1
    // -----------------------------------------------------------------------
    localparam int    GF11_ORDER = 2047;
    localparam gf11_t GF11_POLY  = 11'h005;

    function automatic gf11_t gf11_times_alpha(input gf11_t a);
        return {a[9:0], 1'b0} ^ (a[10] ? GF11_POLY : 11'h000);
    endfunction

    // Shift-and-add form. Synthesis balances the XOR chain to six levels.
    function automatic gf11_t gf11_mul(input gf11_t a, input gf11_t b);
        gf11_t product;
        gf11_t term;
        product = '0;
        term    = a;
        for (int t = 0; t < 11; t++) begin
            product = product ^ (term & {11{b[t]}});
            term    = gf11_times_alpha(term);
        end
        return product;
    endfunction

    // Multiplication by a constant as an 11 x 11 bit matrix. Row b, at bits
    // 11b+10..11b, masks the input bits that feed product bit b, so each bit
    // is one XOR reduction. Bits are tested by shifting because Icarus does
    // not accept variable bit selects in constant functions.
    typedef logic [120:0] gf11_matrix_t;

    function automatic gf11_matrix_t gf11_const_matrix(input gf11_t c);
        gf11_matrix_t matrix;
        gf11_t        column;
        matrix = '0;
        column = c;
        for (int t = 0; t < 11; t++) begin
            for (int b = 0; b < 11; b++) begin
                if (((column >> b) & 11'h001) != 11'h000) begin
                    matrix = matrix | (121'(1) << (11 * b + t));
                end
            end
            column = gf11_times_alpha(column);
        end
        return matrix;
    endfunction

    function automatic gf11_t gf11_apply(input gf11_t a, input gf11_matrix_t matrix);
        gf11_t product;
        for (int b = 0; b < 11; b++) begin
            product[b] = ^(a & matrix[11*b +: 11]);
        end
        return product;
    endfunction

    function automatic gf11_t gf11_const_mul(input gf11_t a, input gf11_t c);
        return gf11_apply(a, gf11_const_matrix(c));
    endfunction

    function automatic gf11_t gf11_square(input gf11_t a);
        return gf11_mul(a, a);
    endfunction

    // alpha^e for any integer e, negative exponents included
    function automatic gf11_t gf11_pow_alpha(input int e);
        int    exponent;
        gf11_t result;
        gf11_t base;
        exponent = e % GF11_ORDER;
        if (exponent < 0) begin
            exponent = exponent + GF11_ORDER;
        end
        result = 11'h001;
        base   = 11'h002;
        for (int i = 0; i < 11; i++) begin
            if (exponent[i]) begin
                result = gf11_mul(result, base);
            end
            base = gf11_mul(base, base);
        end
        return result;
    endfunction

    // -----------------------------------------------------------------------
    // GF(2^9), p(x) = x^9 + x^4 + 1
    // -----------------------------------------------------------------------
    localparam int   GF9_ORDER = 511;
    localparam gf9_t GF9_POLY  = 9'h011;

    function automatic gf9_t gf9_times_alpha(input gf9_t a);
        return {a[7:0], 1'b0} ^ (a[8] ? GF9_POLY : 9'h000);
    endfunction

    function automatic gf9_t gf9_mul(input gf9_t a, input gf9_t b);
        gf9_t result;
        gf9_t shifted;
        result  = '0;
        shifted = a;
        for (int i = 0; i < 9; i++) begin
            result  = result ^ (shifted & {9{b[i]}});
            shifted = gf9_times_alpha(shifted);
        end
        return result;
    endfunction

    function automatic gf9_t gf9_pow_alpha(input int e);
        int   exponent;
        gf9_t result;
        gf9_t base;
        exponent = e % GF9_ORDER;
        if (exponent < 0) begin
            exponent = exponent + GF9_ORDER;
        end
        result = 9'h001;
        base   = 9'h002;
        for (int i = 0; i < 9; i++) begin
            if (exponent[i]) begin
                result = gf9_mul(result, base);
            end
            base = gf9_mul(base, base);
        end
        return result;
    endfunction

endpackage
