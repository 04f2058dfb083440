// =============================================================================
// dmap_dpll.sv : time-shared DPLL datapath
// =============================================================================

module dmap_dpll #(
    parameter int CLIENTS = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,
    input  logic                     slot_valid,
    input  logic [3:0]               slot_client,
    input  logic [CLIENTS-1:0]       slot_select,
    input  logic [CLIENTS-1:0][47:0] counts,
    input  logic [15:0]              bypass_bytes,
    input  logic [CLIENTS-1:0]       client_enable,
    input  logic [5:0]               gain_proportional,
    input  logic [5:0]               gain_integral,
    input  logic [31:0]              freq_init,
    output logic                     fw_valid,
    output logic [3:0]               fw_client,
    output logic [31:0]              fw_word,
    output logic [3:0]               lookahead_client,
    output logic [47:0]              lookahead_base,
    output logic                     update_valid,
    output logic [3:0]               update_client,
    output logic [31:0]              update_step,
    output logic                     context_valid,
    output logic [3:0]               context_client,
    output logic [47:0]              context_count,
    output logic [47:0]              context_phase,
    output logic [47:0]              context_integ,
    output logic [31:0]              context_freq
);

    // Stage n holds the update whose slot edge was n edges earlier.

    // -------------------------------------------------------------------------
    // Client contexts
    // -------------------------------------------------------------------------

    logic [CLIENTS-1:0][47:0] phase;
    logic [CLIENTS-1:0][47:0] integ;
    logic [CLIENTS-1:0][31:0] freq;
    logic [CLIENTS-1:0]       context_clock;
    logic [CLIENTS-1:0]       freq_clock;
    logic [47:0]              phase_next;

    // Stage 5 registers, declared here for the write-back
    logic                     s5_valid;
    logic [3:0]               s5_client;
    logic                     s5_enabled;
    logic [47:0]              s5_integ;
    logic [47:0]              s5_base;
    logic [31:0]              s5_step;

    assign phase_next = s5_base + 48'(s5_step);

    // Written one edge after the frequency word, CLIENTS edges ahead of the
    // client's next read, so the read needs no bypass. Every gate is open
    // during reset, so flops still clear at a clock edge in a simulation that
    // starts with the reset already low.
    for (genvar c = 0; c < CLIENTS; c++) begin : g_context

        dmap_clock_gate u_context_gate (
            .clk         (clk),
            .enable      (!rst_n || (s5_valid && s5_client == 4'(c))),
            .test_enable (test_enable),
            .gated_clk   (context_clock[c])
        );

        dmap_clock_gate u_freq_gate (
            .clk         (clk),
            .enable      (!rst_n || (s5_valid && s5_enabled && s5_client == 4'(c))),
            .test_enable (test_enable),
            .gated_clk   (freq_clock[c])
        );

        logic [47:0] client_phase;
        logic [47:0] client_integ;
        logic [31:0] client_freq;

        always_ff @(posedge context_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                client_phase <= 48'd0;
                client_integ <= 48'd0;
            end else begin
                client_phase <= phase_next;
                client_integ <= s5_integ;
            end
        end

        always_ff @(posedge freq_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                client_freq <= 32'd0;
            end else begin
                client_freq <= s5_step;
            end
        end

        assign phase[c] = client_phase;
        assign integ[c] = client_integ;
        assign freq[c]  = client_freq;

    end

    // -------------------------------------------------------------------------
    // Stage 0: one-hot context read
    // -------------------------------------------------------------------------

    logic [47:0] read_count;
    logic [47:0] read_phase;
    logic [47:0] read_integ;
    logic [31:0] read_freq;
    logic        read_enabled;

    always_comb begin
        read_count   = 48'd0;
        read_phase   = 48'd0;
        read_integ   = 48'd0;
        read_freq    = 32'd0;
        read_enabled = 1'b0;
        for (int c = 0; c < CLIENTS; c++) begin
            read_count   = read_count | ({48{slot_select[c]}} & counts[c]);
            read_phase   = read_phase | ({48{slot_select[c]}} & phase[c]);
            read_integ   = read_integ | ({48{slot_select[c]}} & integ[c]);
            read_freq    = read_freq | ({32{slot_select[c]}} & freq[c]);
            read_enabled = read_enabled | (slot_select[c] & client_enable[c]);
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: registered context
    // -------------------------------------------------------------------------

    logic        s1_valid;
    logic [3:0]  s1_client;
    logic        s1_enabled;
    logic [47:0] s1_count;
    logic [15:0] s1_bypass;
    logic [47:0] s1_phase;
    logic [47:0] s1_integ;
    logic [31:0] s1_freq;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= slot_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_client  <= slot_client;
        s1_enabled <= read_enabled;
        s1_count   <= read_count;
        s1_bypass  <= bypass_bytes;
        s1_phase   <= read_phase;
        s1_integ   <= read_integ;
        s1_freq    <= read_freq;
    end

    assign context_valid  = s1_valid;
    assign context_client = s1_client;
    assign context_count  = s1_count;
    assign context_phase  = s1_phase;
    assign context_integ  = s1_integ;
    assign context_freq   = s1_freq;

    // -------------------------------------------------------------------------
    // Stage 1 to 2: phase error
    // -------------------------------------------------------------------------

    logic [23:0] count_low;
    logic [47:0] phase_error;
    logic [47:0] restart_phase;

    assign count_low     = s1_count[23:0] + 24'(s1_bypass);
    assign phase_error   = {s1_count[23:0], 24'd0} + {8'd0, s1_bypass, 24'd0} - s1_phase;
    assign restart_phase = {count_low, 24'd0};

    logic        s2_valid;
    logic [3:0]  s2_client;
    logic        s2_enabled;
    logic [47:0] s2_error;
    logic [47:0] s2_base;
    logic [47:0] s2_integ;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    // A disabled client restarts from its byte count with no phase error.
    always_ff @(posedge clk) begin
        s2_client  <= s1_client;
        s2_enabled <= s1_enabled;
        s2_error   <= phase_error;
        s2_base    <= s1_enabled ? s1_phase : restart_phase;
        s2_integ   <= s1_integ;
    end

    // -------------------------------------------------------------------------
    // Stage 2 to 3: loop gains
    // -------------------------------------------------------------------------

    logic [47:0] proportional;
    logic [47:0] integral_step;

    assign proportional  = $signed(s2_error) >>> gain_proportional;
    assign integral_step = $signed(s2_error) >>> gain_integral;

    logic        s3_valid;
    logic [3:0]  s3_client;
    logic        s3_enabled;
    logic [47:0] s3_proportional;
    logic [47:0] s3_step;
    logic [47:0] s3_base;
    logic [47:0] s3_integ;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_client       <= s2_client;
        s3_enabled      <= s2_enabled;
        s3_proportional <= proportional;
        s3_step         <= integral_step;
        s3_base         <= s2_base;
        s3_integ        <= s2_integ;
    end

    // -------------------------------------------------------------------------
    // Stage 3 to 4: saturated integrator
    // -------------------------------------------------------------------------

    logic [48:0] integ_sum;
    logic [47:0] integ_saturated;
    logic        step_positive;
    logic        step_negative;

    assign integ_sum = {s3_integ[47], s3_integ} + {s3_step[47], s3_step};

    always_comb begin
        if (integ_sum[48] != integ_sum[47]) begin
            integ_saturated = {integ_sum[48], {47{~integ_sum[48]}}};
        end else begin
            integ_saturated = integ_sum[47:0];
        end
    end

    assign step_positive = ~s3_step[47] & (|s3_step[46:0]);
    assign step_negative = s3_step[47];

    logic        s4_valid;
    logic [3:0]  s4_client;
    logic        s4_enabled;
    logic [47:0] s4_proportional;
    logic [47:0] s4_integ_sum;
    logic [47:0] s4_integ;
    logic        s4_step_positive;
    logic        s4_step_negative;
    logic [47:0] s4_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        s4_client        <= s3_client;
        s4_enabled       <= s3_enabled;
        s4_proportional  <= s3_proportional;
        s4_integ_sum     <= integ_saturated;
        s4_integ         <= s3_integ;
        s4_step_positive <= step_positive;
        s4_step_negative <= step_negative;
        s4_base          <= s3_base;
    end

    assign lookahead_client = s4_client;
    assign lookahead_base   = s4_base;

    // -------------------------------------------------------------------------
    // Stage 4 to 5: frequency word and integrator hold
    // -------------------------------------------------------------------------

    logic [48:0] control;
    logic        word_low;
    logic        word_high;
    logic [31:0] word;
    logic        integ_hold;
    logic [47:0] integ_next;

    assign control   = {s4_integ_sum[47], s4_integ_sum} + {s4_proportional[47], s4_proportional};
    assign word_low  = control[48];
    assign word_high = ~control[48] & (|control[47:32]);

    always_comb begin
        if (word_low) begin
            word = 32'd0;
        end else if (word_high) begin
            word = 32'hFFFF_FFFF;
        end else begin
            word = control[31:0];
        end
    end

    // Anti-windup: the integrator keeps its value while the word is clamped
    // in the direction of its step.
    assign integ_hold = (word_high & s4_step_positive) | (word_low & s4_step_negative);

    always_comb begin
        if (!s4_enabled) begin
            integ_next = {16'd0, freq_init};
        end else if (integ_hold) begin
            integ_next = s4_integ;
        end else begin
            integ_next = s4_integ_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            fw_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            fw_valid <= s4_valid & s4_enabled;
        end
    end

    always_ff @(posedge clk) begin
        s5_client  <= s4_client;
        s5_enabled <= s4_enabled;
        s5_integ   <= integ_next;
        s5_base    <= s4_base;
        s5_step    <= s4_enabled ? word : 32'd0;
    end

    // Frequency word port register, loaded only for a word sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw_client <= 4'd0;
            fw_word   <= 32'd0;
        end else if (s4_valid && s4_enabled) begin
            fw_client <= s4_client;
            fw_word   <= word;
        end
    end

    assign update_valid  = s5_valid;
    assign update_client = s5_client;
    assign update_step   = s5_step;

endmodule
