// ---------------------------------------------------------------------------
// register_port.sv : four-phase register port and clock crossing
// ---------------------------------------------------------------------------
module register_port (
    input  logic        reg_clk,
    input  logic        reg_reset,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    output logic        access,
    output logic        access_write,
    output logic [5:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

    // -----------------------------------------------------------------------
    // reg_clk side
    // -----------------------------------------------------------------------
    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_REQUEST,
        PORT_ACKED
    } port_state_t;

    port_state_t state;
    logic        request_level;
    logic        acknowledge_level;
    logic        acknowledge_sync;
    logic        take;
    logic        answer;

    logic        held_write;
    logic [5:0]  held_address;
    logic [31:0] held_data;
    logic        held_clk;
    logic        rdata_clk;
    logic [31:0] core_rdata;

    sync_2ff u_acknowledge_sync (
        .clk   (reg_clk),
        .reset (reg_reset),
        .d     (acknowledge_level),
        .q     (acknowledge_sync)
    );

    // A new request waits for the acknowledge of the previous one to return
    // low, which also covers an access left in flight by a port reset.
    assign take   = (state == PORT_IDLE) & reg_req & ~acknowledge_sync;
    assign answer = (state == PORT_REQUEST) & acknowledge_sync;

    // The request level drops as soon as the acknowledge is seen, so a core
    // reset after that point cannot repeat the access.
    always_ff @(posedge reg_clk) begin
        if (reg_reset) begin
            state         <= PORT_IDLE;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
        end else begin
            case (state)
                PORT_IDLE: begin
                    if (take) begin
                        state         <= PORT_REQUEST;
                        request_level <= 1'b1;
                    end
                end
                PORT_REQUEST: begin
                    if (answer) begin
                        state         <= PORT_ACKED;
                        request_level <= 1'b0;
                        reg_ack       <= reg_req;
                    end
                end
                default: begin
                    if (!reg_req && !acknowledge_sync) begin
                        state   <= PORT_IDLE;
                        reg_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Held request, kept through both resets, so its gate ignores reset
    clock_gate u_held_gate (
        .clk         (reg_clk),
        .enable      (take),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_write   <= reg_write;
        held_address <= reg_addr;
        held_data    <= reg_wdata;
    end

    clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (answer & reg_req),
        .test_enable (test_enable),
        .reset       (reg_reset),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (reg_reset) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= core_rdata;
        end
    end

    // -----------------------------------------------------------------------
    // clk side
    // -----------------------------------------------------------------------
    logic request_sync;
    logic request_seen;
    logic capture;
    logic capture_clk;
    logic access_clk;

    sync_2ff u_request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (request_level),
        .q     (request_sync)
    );

    assign capture = request_sync & ~request_seen;

    // The held request is stable from two clk edges before the synchronized
    // level rises until the acknowledge has returned low, so it is copied
    // here without synchronizers and the access runs one cycle later.
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        access_write      <= held_write;
        access_address    <= held_address;
        access_write_data <= held_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            request_seen      <= 1'b0;
            access            <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            request_seen      <= request_sync;
            access            <= capture;
            acknowledge_level <= access | (acknowledge_level & request_sync);
        end
    end

    // Read data of an access performed just before a core reset can still
    // be returned, so a core reset must not load or clear it.
    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        core_rdata <= access_read_data;
    end

endmodule
