// =============================================================================
// dmap_ingress.sv : deframer records and payload byte counters
// =============================================================================

module dmap_ingress #(
    parameter int CLIENTS = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,
    input  logic                     dfr_valid,
    input  logic [3:0]               dfr_client,
    input  logic [15:0]              dfr_bytes,
    output logic                     dfr_ready,
    input  logic [3:0]               slot_client,
    output logic [CLIENTS-1:0][47:0] counts,
    output logic [15:0]              bypass_bytes
);

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic        valid_in;
    logic        ready_in;
    logic [3:0]  record_client;
    logic [15:0] record_bytes;
    logic        record_valid;

    // ready_in holds the dfr_ready seen by the host at the sampling edge, so a
    // record sampled at the edge where dfr_ready rises is not accepted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dfr_ready <= 1'b0;
            ready_in  <= 1'b0;
            valid_in  <= 1'b0;
        end else begin
            dfr_ready <= 1'b1;
            ready_in  <= dfr_ready;
            valid_in  <= dfr_valid;
        end
    end

    always_ff @(posedge clk) begin
        record_client <= dfr_client;
        record_bytes  <= dfr_bytes;
    end

    assign record_valid = valid_in & ready_in & (32'(record_client) < CLIENTS);

    // -------------------------------------------------------------------------
    // Byte counters
    // -------------------------------------------------------------------------

    logic [47:0]        count_sum;
    logic [CLIENTS-1:0] count_clock;

    assign count_sum = counts[record_client] + 48'(record_bytes);

    // Every gate is open during reset, so flops still clear at a clock edge
    // in a simulation that starts with the reset already low.
    for (genvar c = 0; c < CLIENTS; c++) begin : g_count

        dmap_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (!rst_n || (record_valid && record_client == 4'(c))),
            .test_enable (test_enable),
            .gated_clk   (count_clock[c])
        );

        logic [47:0] count;

        always_ff @(posedge count_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                count <= 48'd0;
            end else begin
                count <= count_sum;
            end
        end

        assign counts[c] = count;

    end

    // -------------------------------------------------------------------------
    // Bypass into the slot read
    // -------------------------------------------------------------------------

    // The record accepted at the slot edge is not yet in its counter when the
    // DPLL reads the counter, so its bytes are passed alongside.
    assign bypass_bytes = (record_valid && record_client == slot_client) ? record_bytes : 16'd0;

endmodule
