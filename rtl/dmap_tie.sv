// =============================================================================
// dmap_tie.sv : time interval error, origins and sample scaling
// =============================================================================

module dmap_tie #(
    parameter int CLIENTS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [47:0] reference_phase,
    input  logic [3:0]  lookahead_client,
    input  logic [47:0] lookahead_base,
    input  logic        update_valid,
    input  logic [3:0]  update_client,
    input  logic [31:0] update_step,
    input  logic        meas_start,
    input  logic [5:0]  octave_shift,
    input  logic [5:0]  capture_shift,
    input  logic [5:0]  correlator_shift,
    output logic        sample_valid,
    output logic [3:0]  sample_client,
    output logic [15:0] sample_octave,
    output logic [31:0] sample_capture,
    output logic [23:0] sample_correlator,
    output logic        origin_valid,
    output logic [3:0]  origin_client,
    output logic [47:0] origin_value,
    output logic        tie_valid,
    output logic [3:0]  tie_client,
    output logic [47:0] tie_value
);

    // Stage numbers follow the DPLL: the reference phase of the update at
    // stage 3 is in reference_phase, and the new phase is formed at stage 5
    // as the stage 4 base plus the stage 5 step.

    // -------------------------------------------------------------------------
    // Stage 5: base less reference, and origin read
    // -------------------------------------------------------------------------

    // The base less both the reference and the client's origin is formed
    // here too, so that stage 6 adds only the DPLL's step to it.
    logic [CLIENTS-1:0][47:0] origin;
    logic [47:0]              reference_4;
    logic [47:0]              relative_base;
    logic [47:0]              origin_read;
    logic [47:0]              base_less_origin;

    always_ff @(posedge clk) begin
        reference_4      <= reference_phase;
        relative_base    <= lookahead_base - reference_4;
        origin_read      <= origin[lookahead_client];
        base_less_origin <= lookahead_base - reference_4 - origin[lookahead_client];
    end

    assign origin_valid  = update_valid;
    assign origin_client = update_client;
    assign origin_value  = origin_read;

    // -------------------------------------------------------------------------
    // Origin load after a measurement start
    // -------------------------------------------------------------------------

    // Each client loads its origin at its first update whose slot edge comes
    // after the edge at which the MEAS_START write takes effect. An update is
    // valid here at the fifth edge after its slot edge, so the command is
    // delayed by START_DELAY edges before it marks the clients.
    localparam int START_DELAY = 5;

    logic [START_DELAY-1:0] start_delay;
    logic [CLIENTS-1:0]     origin_pending;
    logic                   origin_load;
    logic [CLIENTS-1:0]     origin_clock;
    logic [47:0]            difference;
    logic [47:0]            tie_full;

    assign origin_load = update_valid & origin_pending[update_client];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= '0;
        end else begin
            start_delay <= {start_delay[START_DELAY-2:0], meas_start};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            origin_pending <= '0;
        end else if (start_delay[START_DELAY-1]) begin
            origin_pending <= '1;
        end else if (origin_load) begin
            origin_pending[update_client] <= 1'b0;
        end
    end

    // Each sum is one adder after the step arrives from the DPLL. A client's
    // origin is written at stage 5 and read again at stage 4 of its next
    // update, CLIENTS cycles later.
    assign difference = relative_base + 48'(update_step);
    assign tie_full   = base_less_origin + 48'(update_step);

    // Every gate is open during reset, so flops still clear at a clock edge
    // in a simulation that starts with the reset already low.
    for (genvar c = 0; c < CLIENTS; c++) begin : g_origin

        dmap_clock_gate u_origin_gate (
            .clk         (clk),
            .enable      (!rst_n || (origin_load && update_client == 4'(c))),
            .test_enable (test_enable),
            .gated_clk   (origin_clock[c])
        );

        logic [47:0] client_origin;

        always_ff @(posedge origin_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                client_origin <= 48'd0;
            end else begin
                client_origin <= difference;
            end
        end

        assign origin[c] = client_origin;

    end

    // -------------------------------------------------------------------------
    // Stage 6: TIE
    // -------------------------------------------------------------------------

    logic s6_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= update_valid;
        end
    end

    always_ff @(posedge clk) begin
        tie_client <= update_client;
        tie_value  <= origin_load ? 48'd0 : tie_full;
    end

    assign tie_valid = s6_valid;

    // -------------------------------------------------------------------------
    // Stage 7: scaled samples
    // -------------------------------------------------------------------------

    logic [47:0] octave_shifted;
    logic [47:0] capture_shifted;
    logic [47:0] correlator_shifted;
    logic [15:0] octave_next;
    logic [31:0] capture_next;
    logic [23:0] correlator_next;

    assign octave_shifted     = $signed(tie_value) >>> octave_shift;
    assign capture_shifted    = $signed(tie_value) >>> capture_shift;
    assign correlator_shifted = $signed(tie_value) >>> correlator_shift;

    // Saturate when the bits above the sign position disagree
    always_comb begin
        if ((&octave_shifted[47:15]) || !(|octave_shifted[47:15])) begin
            octave_next = octave_shifted[15:0];
        end else begin
            octave_next = {octave_shifted[47], {15{~octave_shifted[47]}}};
        end
        if ((&capture_shifted[47:31]) || !(|capture_shifted[47:31])) begin
            capture_next = capture_shifted[31:0];
        end else begin
            capture_next = {capture_shifted[47], {31{~capture_shifted[47]}}};
        end
        if ((&correlator_shifted[47:23]) || !(|correlator_shifted[47:23])) begin
            correlator_next = correlator_shifted[23:0];
        end else begin
            correlator_next = {correlator_shifted[47], {23{~correlator_shifted[47]}}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= s6_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_client     <= tie_client;
        sample_octave     <= octave_next;
        sample_capture    <= capture_next;
        sample_correlator <= correlator_next;
    end

endmodule
