// =============================================================================
// dmap_correlator.sv : lock-in correlator and measurement window
// =============================================================================

module dmap_correlator #(
    parameter int CLIENTS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        meas_start,
    input  logic        meas_stop,
    input  logic        tone_wrap,
    input  logic [15:0] sine,
    input  logic [15:0] cosine,
    input  logic        sample_valid,
    input  logic [3:0]  sample_client,
    input  logic [23:0] sample_value,
    output logic [1:0]  meas_state,
    output logic        meas_busy,
    output logic [31:0] corr_cycles,
    output logic        accum_valid,
    output logic [3:0]  accum_client,
    output logic [47:0] accum_i,
    output logic [47:0] accum_q
);

    localparam logic [1:0] STATE_IDLE     = 2'd0;
    localparam logic [1:0] STATE_ARMED    = 2'd1;
    localparam logic [1:0] STATE_RUN      = 2'd2;
    localparam logic [1:0] STATE_STOPPING = 2'd3;

    // -------------------------------------------------------------------------
    // Measurement state
    // -------------------------------------------------------------------------

    logic [1:0] state_next;
    logic       window_next;

    always_comb begin
        state_next = meas_state;
        if (meas_start) begin
            state_next = STATE_ARMED;
        end else begin
            case (meas_state)
                STATE_ARMED: begin
                    if (tone_wrap) begin
                        state_next = STATE_RUN;
                    end
                end
                STATE_RUN: begin
                    if (meas_stop) begin
                        state_next = STATE_STOPPING;
                    end
                end
                STATE_STOPPING: begin
                    if (tone_wrap) begin
                        state_next = STATE_IDLE;
                    end
                end
                default: begin
                    state_next = STATE_IDLE;
                end
            endcase
        end
    end

    assign window_next = state_next[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_state  <= STATE_IDLE;
            corr_cycles <= 32'd0;
        end else begin
            meas_state <= state_next;
            if (meas_start) begin
                corr_cycles <= 32'd0;
            end else if (window_next) begin
                corr_cycles <= corr_cycles + 32'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Window flag
    // -------------------------------------------------------------------------

    // A sample's window flag is the state after its stage 3 edge, the edge
    // that samples its tone phase. The flag runs beside the sample up to
    // stage 7, where the tone unit delivers the matching sine and cosine. A
    // start discards every sample still in flight, and the samples of the
    // updates whose slot edges lie at or before the start's edge w: their
    // stage 3 edges fall up to w + 3, and they were measured against the
    // origins before the start, which the TIE unit replaces only from the
    // first update after w. start_seen holds the start for the three edges
    // after it, so that every flag set from the state after edges w + 1 to
    // w + 3 is cleared.
    logic [2:0] start_seen;
    logic       window_4;
    logic       window_5;
    logic       window_6;
    logic       window_7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= '0;
            window_4   <= 1'b0;
            window_5   <= 1'b0;
            window_6   <= 1'b0;
            window_7   <= 1'b0;
        end else begin
            start_seen <= {start_seen[1:0], meas_start};
            window_4   <= meas_state[1] & ~meas_start & ~|start_seen;
            window_5   <= window_4 & ~meas_start;
            window_6   <= window_5 & ~meas_start;
            window_7   <= window_6 & ~meas_start;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 8: input registers
    // -------------------------------------------------------------------------
    // The samples come from the TIE unit across the die, so they, the tone
    // and the window flag are registered here before the multipliers.
    logic               s8_valid;
    logic               s8_window;
    logic [3:0]         s8_client;
    logic signed [23:0] s8_value;
    logic signed [15:0] s8_sine;
    logic signed [15:0] s8_cosine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_valid  <= 1'b0;
            s8_window <= 1'b0;
        end else begin
            s8_valid  <= sample_valid;
            s8_window <= sample_valid & window_7 & ~meas_start;
        end
    end

    always_ff @(posedge clk) begin
        s8_client <= sample_client;
        s8_value  <= sample_value;
        s8_sine   <= sine;
        s8_cosine <= cosine;
    end

    // -------------------------------------------------------------------------
    // Stage 9: partial products and accumulator read
    // -------------------------------------------------------------------------
    // Each product is formed as two partial products, by the signed high byte
    // and the unsigned low byte of the tone, which the sum at stage 10 adds
    // with the accumulator. A 24 by 16 product in one cycle missed by 0.14 ns
    // after the clock tree.
    logic [CLIENTS-1:0][47:0] bank_i;
    logic [CLIENTS-1:0][47:0] bank_q;
    logic                     s9_valid;
    logic                     s9_window;
    logic [3:0]               s9_client;
    logic signed [31:0]       product_i_high;
    logic signed [31:0]       product_q_high;
    logic signed [32:0]       product_i_low;
    logic signed [32:0]       product_q_low;
    logic [47:0]              read_i;
    logic [47:0]              read_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_valid  <= 1'b0;
            s9_window <= 1'b0;
        end else begin
            s9_valid  <= s8_valid;
            s9_window <= s8_window & ~meas_start;
        end
    end

    always_ff @(posedge clk) begin
        s9_client <= s8_client;
        product_i_high <= s8_value * $signed(s8_sine[15:8]);
        product_q_high <= s8_value * $signed(s8_cosine[15:8]);
        product_i_low  <= s8_value * $signed({1'b0, s8_sine[7:0]});
        product_q_low  <= s8_value * $signed({1'b0, s8_cosine[7:0]});
        read_i    <= bank_i[s8_client];
        read_q    <= bank_q[s8_client];
    end

    // The host reads a client's I and Q as they pass here
    assign accum_valid  = s9_valid;
    assign accum_client = s9_client;
    assign accum_i      = read_i;
    assign accum_q      = read_q;

    // -------------------------------------------------------------------------
    // Stage 10: sums
    // -------------------------------------------------------------------------
    logic        s10_window;
    logic [3:0]  s10_client;
    logic [48:0] sum_i;
    logic [48:0] sum_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s10_window <= 1'b0;
        end else begin
            s10_window <= s9_window & ~meas_start;
        end
    end

    always_ff @(posedge clk) begin
        s10_client <= s9_client;
        sum_i      <= {read_i[47], read_i} + (49'(product_i_high) <<< 8) + 49'(product_i_low);
        sum_q      <= {read_q[47], read_q} + (49'(product_q_high) <<< 8) + 49'(product_q_low);
    end

    // -------------------------------------------------------------------------
    // Stage 11: saturation and write-back register
    // -------------------------------------------------------------------------
    // The saturated sums are registered before they fan out to every bank,
    // because the banks spread over the middle band after placement. A write
    // still pending when MEAS_START clears the banks is dropped. A client's
    // bank is written at the end of stage 11 and read again at stage 9 of its
    // next sample, CLIENTS cycles later, so CLIENTS must be 3 or more.
    logic [47:0]        next_i;
    logic [47:0]        next_q;
    logic               s11_window;
    logic [3:0]         s11_client;
    logic [47:0]        write_i;
    logic [47:0]        write_q;
    logic [CLIENTS-1:0] bank_clock;

    always_comb begin
        if (sum_i[48] != sum_i[47]) begin
            next_i = {sum_i[48], {47{~sum_i[48]}}};
        end else begin
            next_i = sum_i[47:0];
        end
        if (sum_q[48] != sum_q[47]) begin
            next_q = {sum_q[48], {47{~sum_q[48]}}};
        end else begin
            next_q = sum_q[47:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s11_window <= 1'b0;
        end else begin
            s11_window <= s10_window & ~meas_start;
        end
    end

    always_ff @(posedge clk) begin
        s11_client <= s10_client;
        write_i    <= next_i;
        write_q    <= next_q;
    end

    // Every gate is open during reset, so flops still clear at a clock edge
    // in a simulation that starts with the reset already low.
    for (genvar c = 0; c < CLIENTS; c++) begin : g_bank

        dmap_clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (!rst_n || meas_start || (s11_window && s11_client == 4'(c))),
            .test_enable (test_enable),
            .gated_clk   (bank_clock[c])
        );

        logic [47:0] client_i;
        logic [47:0] client_q;

        always_ff @(posedge bank_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                client_i <= 48'd0;
                client_q <= 48'd0;
            end else if (meas_start) begin
                client_i <= 48'd0;
                client_q <= 48'd0;
            end else begin
                client_i <= write_i;
                client_q <= write_q;
            end
        end

        assign bank_i[c] = client_i;
        assign bank_q[c] = client_q;

    end

    // -------------------------------------------------------------------------
    // Busy until the last window sample is added
    // -------------------------------------------------------------------------

    assign meas_busy = (meas_state != STATE_IDLE) | window_4 | window_5 | window_6 | window_7 | s8_window | s9_window
                     | s10_window | s11_window;

endmodule
