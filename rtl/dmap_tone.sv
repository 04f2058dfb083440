// =============================================================================
// dmap_tone.sv : tone phase accumulator with sine and cosine
// =============================================================================

module dmap_tone (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] tone_step,
    output logic        tone_wrap,
    output logic [15:0] sine,
    output logic [15:0] cosine
);

    // -------------------------------------------------------------------------
    // Phase accumulator
    // -------------------------------------------------------------------------

    // The accumulator runs one step ahead of the tone phase T, so the wrap of
    // the coming edge is a register rather than a 32-bit carry in front of the
    // measurement state. A new TONE_STEP therefore reaches T one edge later.
    logic [31:0] phase_ahead;
    logic [31:0] phase_next;
    logic        wrap_next;
    logic [9:0]  angle;

    assign {wrap_next, phase_next} = {1'b0, phase_ahead} + {1'b0, tone_step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_ahead <= 32'd0;
            tone_wrap   <= 1'b0;
            angle       <= 10'd0;
        end else begin
            phase_ahead <= phase_next;
            tone_wrap   <= wrap_next;
            angle       <= phase_ahead[31:22];
        end
    end

    // -------------------------------------------------------------------------
    // Angle delay to the correlator stage
    // -------------------------------------------------------------------------

    // A sample takes the angle held in the cycle before its stage 3 edge, and
    // its sine and cosine are registered at its stage 7 edge.
    logic [9:0] angle_3;
    logic [9:0] angle_4;
    logic [9:0] angle_5;
    logic [9:0] angle_6;

    always_ff @(posedge clk) begin
        angle_3 <= angle;
        angle_4 <= angle_3;
        angle_5 <= angle_4;
        angle_6 <= angle_5;
    end

    // -------------------------------------------------------------------------
    // Quarter-wave lookup
    // -------------------------------------------------------------------------

    logic [7:0]  sine_index;
    logic [7:0]  cosine_index;
    logic        sine_negative;
    logic        cosine_negative;
    logic [14:0] sine_magnitude;
    logic [14:0] cosine_magnitude;

    // The cosine is the sine one quadrant ahead
    assign sine_index      = angle_6[8] ? ~angle_6[7:0] : angle_6[7:0];
    assign cosine_index    = angle_6[8] ? angle_6[7:0] : ~angle_6[7:0];
    assign sine_negative   = angle_6[9];
    assign cosine_negative = angle_6[9] ^ angle_6[8];

    dmap_sine_table u_sine_table (
        .index     (sine_index),
        .magnitude (sine_magnitude)
    );

    dmap_sine_table u_cosine_table (
        .index     (cosine_index),
        .magnitude (cosine_magnitude)
    );

    always_ff @(posedge clk) begin
        sine   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
        cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end

endmodule
