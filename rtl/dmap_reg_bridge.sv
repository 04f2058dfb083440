// =============================================================================
// dmap_reg_bridge.sv : register port front and clock crossing
// =============================================================================

module dmap_reg_bridge (
    input  logic        clk_reg,
    input  logic        reg_reset_n,
    input  logic        request_in,
    input  logic        write_in,
    input  logic [15:0] address_in,
    input  logic [31:0] data_in,
    output logic        reg_ack,
    output logic        reg_err,
    output logic [31:0] reg_rdata,
    input  logic        clk_core,
    input  logic        core_reset_n,
    output logic        access_start,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_data,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_rdata
);

    // -------------------------------------------------------------------------
    // Crossing registers
    // -------------------------------------------------------------------------

    // Register side, held while request_level is high
    logic        request_level;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;

    // Core side, held while acknowledge_level is high
    logic        acknowledge_level;
    logic        response_error;
    logic [31:0] response_data;
    logic        core_running;

    // Synchronized levels
    logic        request_sync;
    logic        acknowledge_sync;
    logic        running_sync;

    // The request synchronizer and the edge detector both reset to 1, so a
    // request still high when the core leaves reset starts no access.
    dmap_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (request_level),
        .q     (request_sync)
    );

    dmap_sync #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (clk_reg),
        .rst_n (reg_reset_n),
        .d     (acknowledge_level),
        .q     (acknowledge_sync)
    );

    dmap_sync #(
        .RESET_VALUE (1'b0)
    ) u_running_sync (
        .clk   (clk_reg),
        .rst_n (reg_reset_n),
        .d     (core_running),
        .q     (running_sync)
    );

    // -------------------------------------------------------------------------
    // Register side
    // -------------------------------------------------------------------------

    localparam logic [2:0] PORT_SETTLE = 3'd0;
    localparam logic [2:0] PORT_HOLD   = 3'd1;
    localparam logic [2:0] PORT_IDLE   = 3'd2;
    localparam logic [2:0] PORT_WAIT   = 3'd3;
    localparam logic [2:0] PORT_ACK    = 3'd4;

    logic [2:0] port_state;

    // After a register reset the state passes through SETTLE and HOLD, so the
    // first decision uses a synchronized core status rather than its reset
    // value. After an acknowledge, HOLD skips the cycle in which the request
    // port still shows the completed request.
    always_ff @(posedge clk_reg or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            port_state    <= PORT_SETTLE;
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            reg_err       <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            case (port_state)
                PORT_SETTLE: begin
                    port_state <= PORT_HOLD;
                end
                PORT_HOLD: begin
                    port_state <= PORT_IDLE;
                end
                PORT_IDLE: begin
                    if (request_in && !running_sync) begin
                        reg_ack    <= 1'b1;
                        reg_err    <= 1'b1;
                        port_state <= PORT_ACK;
                    end else if (request_in && !acknowledge_sync) begin
                        request_level <= 1'b1;
                        port_state    <= PORT_WAIT;
                    end
                end
                PORT_WAIT: begin
                    if (!running_sync) begin
                        reg_ack       <= 1'b1;
                        reg_err       <= 1'b1;
                        request_level <= 1'b0;
                        port_state    <= PORT_ACK;
                    end else if (acknowledge_sync) begin
                        reg_ack       <= 1'b1;
                        reg_err       <= response_error;
                        request_level <= 1'b0;
                        port_state    <= PORT_ACK;
                    end
                end
                default: begin
                    port_state <= PORT_HOLD;
                end
            endcase
        end
    end

    // Request words, no reset
    always_ff @(posedge clk_reg) begin
        if (port_state == PORT_IDLE && request_in && running_sync && !acknowledge_sync) begin
            request_write   <= write_in;
            request_address <= address_in;
            request_data    <= data_in;
        end
    end

    // Read data port register, no reset
    always_ff @(posedge clk_reg) begin
        if (port_state == PORT_WAIT && running_sync && acknowledge_sync) begin
            reg_rdata <= response_data;
        end
    end

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------

    localparam logic [1:0] CORE_IDLE  = 2'd0;
    localparam logic [1:0] CORE_BUSY  = 2'd1;
    localparam logic [1:0] CORE_ACKED = 2'd2;

    logic [1:0] core_state;
    logic       request_seen;
    logic       request_rise;

    assign request_rise = request_sync & ~request_seen;

    // A request that falls while its access runs, after a register reset,
    // gets no acknowledge. Its access still completes, and a new rising
    // request seen meanwhile starts the next access.
    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_state        <= CORE_IDLE;
            request_seen      <= 1'b1;
            acknowledge_level <= 1'b0;
            access_start      <= 1'b0;
            core_running      <= 1'b0;
        end else begin
            core_running <= 1'b1;
            access_start <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    request_seen <= request_sync;
                    if (request_rise) begin
                        access_start <= 1'b1;
                        core_state   <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    request_seen <= request_seen & request_sync;
                    if (access_done) begin
                        if (request_seen && request_sync) begin
                            acknowledge_level <= 1'b1;
                            core_state        <= CORE_ACKED;
                        end else begin
                            core_state <= CORE_IDLE;
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge_level <= 1'b0;
                        core_state        <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Request words copied at the rising request, no reset
    always_ff @(posedge clk_core) begin
        if (core_state == CORE_IDLE && request_rise) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
        end
    end

    // Response words, no reset
    always_ff @(posedge clk_core) begin
        if (core_state == CORE_BUSY && access_done) begin
            response_error <= access_error;
            response_data  <= access_rdata;
        end
    end

endmodule
