// ---------------------------------------------------------------------------
// flip_counter.sv : pipelined count of corrected bits per row
// ---------------------------------------------------------------------------
module flip_counter #(
    parameter int WIDTH = 256
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] column_flips,
    input  logic             row_flip,
    output logic [9:0]       count
);

    localparam int GROUPS_A = (WIDTH + 7) / 8;
    localparam int GROUPS_B = (GROUPS_A + 3) / 4;
    localparam int GROUPS_C = (GROUPS_B + 3) / 4;

    logic [GROUPS_A*8-1:0] padded;
    logic [3:0]            count_a [GROUPS_A];
    logic [5:0]            count_b [GROUPS_B];
    logic [7:0]            count_c [GROUPS_C];

    assign padded = {{(GROUPS_A*8 - WIDTH){1'b0}}, column_flips};

    // Stage A: eight bits each
    always_ff @(posedge clk) begin
        for (int i = 0; i < GROUPS_A; i++) begin
            if (reset) begin
                count_a[i] <= '0;
            end else begin
                count_a[i] <= 4'(padded[8*i]) + 4'(padded[8*i+1]) + 4'(padded[8*i+2])
                            + 4'(padded[8*i+3]) + 4'(padded[8*i+4]) + 4'(padded[8*i+5])
                            + 4'(padded[8*i+6]) + 4'(padded[8*i+7]);
            end
        end
    end

    // Stage B: four counts each
    always_ff @(posedge clk) begin
        for (int i = 0; i < GROUPS_B; i++) begin
            logic [5:0] sum;
            sum = '0;
            for (int j = 0; j < 4; j++) begin
                if (4*i + j < GROUPS_A) begin
                    sum = sum + 6'(count_a[4*i + j]);
                end
            end
            if (reset) begin
                count_b[i] <= '0;
            end else begin
                count_b[i] <= sum;
            end
        end
    end

    // Stage C: four counts each
    always_ff @(posedge clk) begin
        for (int i = 0; i < GROUPS_C; i++) begin
            logic [7:0] sum;
            sum = '0;
            for (int j = 0; j < 4; j++) begin
                if (4*i + j < GROUPS_B) begin
                    sum = sum + 8'(count_b[4*i + j]);
                end
            end
            if (reset) begin
                count_c[i] <= '0;
            end else begin
                count_c[i] <= sum;
            end
        end
    end

    // Total with the row flip
    always_ff @(posedge clk) begin
        logic [9:0] sum;
        sum = 10'(row_flip);
        for (int i = 0; i < GROUPS_C; i++) begin
            sum = sum + 10'(count_c[i]);
        end
        if (reset) begin
            count <= '0;
        end else begin
            count <= sum;
        end
    end

endmodule
