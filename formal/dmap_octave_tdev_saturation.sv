// =============================================================================
// dmap_octave_tdev_saturation.sv : TDEV accumulator saturation properties
// =============================================================================

module dmap_octave_tdev_saturation (
    input logic        clk,
    input logic [16:0] magnitude,
    input logic        negative,
    input logic [47:0] accumulator,
    input logic        clear
);

    localparam logic [48:0] FULL = {1'b0, {48{1'b1}}};

    // -------------------------------------------------------------------------
    // Unit and its unsaturated twin
    // -------------------------------------------------------------------------

    // The twin sees the same difference and the low accumulator bits with the
    // high bits at zero, so its sum is below 2^35 and never saturates. The
    // unit under proof must add the high bits to that sum and clamp it. The
    // proof thus holds for whatever square the tree forms, and leaves the
    // squarer itself to the bench.
    logic [47:0] result;
    logic [47:0] low_result;

    dmap_octave_tdev u_tdev (
        .clk         (clk),
        .magnitude   (magnitude),
        .negative    (negative),
        .accumulator (accumulator),
        .clear       (clear),
        .result      (result)
    );

    dmap_octave_tdev u_low (
        .clk         (clk),
        .magnitude   (magnitude),
        .negative    (negative),
        .accumulator ({14'd0, accumulator[33:0]}),
        .clear       (1'b0),
        .result      (low_result)
    );

    // -------------------------------------------------------------------------
    // Expected result
    // -------------------------------------------------------------------------

    logic [1:0]  primed = 2'b00;
    logic [47:0] high_stage [2];
    logic        full_stage [2];
    logic        clear_stage;
    logic [48:0] sum;

    always_ff @(posedge clk) begin
        primed        <= {primed[0], 1'b1};
        high_stage[0] <= {accumulator[47:34], 34'd0};
        high_stage[1] <= high_stage[0];
        full_stage[0] <= &accumulator;
        full_stage[1] <= full_stage[0];
        clear_stage   <= clear;
    end

    assign sum = 49'(high_stage[1]) + 49'(low_result);

    // -------------------------------------------------------------------------
    // Properties
    // -------------------------------------------------------------------------

    always_comb begin
        if (primed[1]) begin
            assert (low_result[47:35] == '0);
            if (clear_stage) begin
                assert (result == '0);
            end else if (sum > FULL) begin
                assert (result == FULL[47:0]);
            end else begin
                assert (result == sum[47:0]);
            end
            cover (!clear_stage && sum > FULL && !full_stage[1]);
            cover (!clear_stage && sum > FULL && full_stage[1]);
        end
    end

endmodule
