// =============================================================================
// dmap_octave_terms_saturation.sv : term counter saturation properties
// =============================================================================

module dmap_octave_terms_saturation (
    input logic       clk,
    input logic       clearing,
    input logic       increment,
    input logic [4:0] increment_level
);

    // One counter is watched through the host read port
    (* anyconst *) logic [4:0] watched;

    logic        rst_n;
    logic [31:0] read_value;

    dmap_octave_terms u_terms (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .clearing        (clearing),
        .increment       (increment),
        .increment_level (increment_level),
        .read_level      (watched),
        .read_value      (read_value)
    );

    // -------------------------------------------------------------------------
    // Clock, reset and input timing
    // -------------------------------------------------------------------------

    // The clock toggles at every step, and inputs change only as it falls, as
    // from registers on the falling edge.
    logic       clk_before = 1'b0;
    logic       started = 1'b0;
    logic [6:0] inputs_before;

    always @($global_clock) begin
        clk_before    <= clk;
        started       <= 1'b1;
        inputs_before <= {clearing, increment, increment_level};
    end

    assign rst_n = started;

    always @(*) begin
        assume (clk != clk_before);
        if (!(clk_before && !clk)) begin
            assume ({clearing, increment, increment_level} == inputs_before);
        end
    end

    // -------------------------------------------------------------------------
    // Input history at each rising edge
    // -------------------------------------------------------------------------

    logic       accepted;
    logic [5:1] accepted_before = '0;
    logic [3:1] increment_before = '0;
    logic [4:1] clearing_before = '0;
    logic [4:0] increment_held;
    logic [2:0] edges = '0;

    assign accepted = increment && !clearing && increment_level == watched;

    always @(posedge clk) begin
        accepted_before  <= {accepted_before[4:1], accepted};
        increment_before <= {increment_before[2:1], increment};
        clearing_before  <= {clearing_before[3:1], clearing};
        if (increment) begin
            increment_held <= increment_level;
        end
        if (edges != 3'd7) begin
            edges <= edges + 3'd1;
        end
    end

    // Increments come at least four edges apart with the level held for the
    // three edges after each, and a clear lasts at least two edges. The
    // history has already taken the sample while the clock is high, so the
    // inputs are constrained in the low phase.
    always @(*) begin
        if (!clk && |increment_before) begin
            assume (!increment);
            assume (increment_level == increment_held);
        end
        if (!clk && clearing_before[1] && !clearing_before[2]) begin
            assume (clearing);
        end
    end

    // -------------------------------------------------------------------------
    // Reference of the watched counter as the read port shows it
    // -------------------------------------------------------------------------

    // At edge n the history holds the inputs of edges n - 1 to n - 5. The
    // update of edge n follows the counter write of edge n - 1, which the
    // read port shows at edge n. The counters have no reset, so the watched
    // count is taken from the read port once and followed from there.
    logic [31:0] reference;
    logic        reference_known = 1'b0;
    logic [31:0] reference_base;
    logic        write_zero;
    logic        write_unknown;
    logic        write_count;
    logic        saturated_write = 1'b0;
    logic        top_reached = 1'b0;

    assign write_zero     = clearing_before[1] && clearing_before[2];
    assign write_unknown  = clearing_before[1] && !clearing_before[2];
    assign write_count    = accepted_before[5] && !(|clearing_before[4:1]);
    assign reference_base = reference_known ? reference : read_value;

    always @(posedge clk) begin
        saturated_write <= 1'b0;
        top_reached     <= 1'b0;
        if (edges >= 3'd2) begin
            reference_known <= !write_unknown;
            if (write_zero) begin
                reference <= '0;
            end else if (write_count) begin
                reference       <= (reference_base == '1) ? reference_base : reference_base + 32'd1;
                saturated_write <= reference_base == '1;
                top_reached     <= reference_base == 32'hFFFF_FFFE;
            end else begin
                reference <= reference_base;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Properties
    // -------------------------------------------------------------------------

    // The input history can only hold what the assumptions allow. Saying so
    // lets the induction start from fewer steps.
    logic [3:0] accepted_early;
    logic [3:0] accepted_late;

    assign accepted_early = accepted_before[4:1];
    assign accepted_late  = accepted_before[5:2];

    always @(*) begin
        assert ((increment_before & (increment_before - 3'd1)) == 3'd0);
        assert ((accepted_before[3:1] & ~increment_before) == 3'd0);
        assert ((accepted_early & (accepted_early - 4'd1)) == 4'd0);
        assert ((accepted_late & (accepted_late - 4'd1)) == 4'd0);
        assert (!(clearing_before[2] && !clearing_before[1] && !clearing_before[3]));
        assert (!(clearing_before[3] && !clearing_before[2] && !clearing_before[4]));
    end

    always @(*) begin
        if (reference_known) begin
            assert (read_value == reference);
            cover (saturated_write);
            cover (top_reached);
        end
    end

endmodule
