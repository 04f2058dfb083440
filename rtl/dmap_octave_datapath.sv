// =============================================================================
// dmap_octave_datapath.sv : octave block, MTIE and TDEV datapath
// =============================================================================

module dmap_octave_datapath (
    input  logic             clk,
    input  logic [5:0][31:0] read_data,
    input  logic             block_level_zero,
    input  logic [15:0]      block_sample,
    input  logic             block_store,
    input  logic             block_clear,
    input  logic             difference_term,
    input  logic             stats_clear,
    output logic [15:0]      slot_average,
    output logic [15:0]      slot_minimum,
    output logic [15:0]      slot_maximum,
    output logic [31:0]      stats_word_3,
    output logic [31:0]      stats_word_4,
    output logic [31:0]      stats_word_5
);

    // =========================================================================
    // Entry fields
    // =========================================================================

    logic signed [15:0] first_average;
    logic signed [15:0] first_minimum;
    logic signed [15:0] first_maximum;
    logic signed [15:0] second_average;
    logic signed [15:0] second_minimum;
    logic signed [15:0] second_maximum;
    logic signed [15:0] read_prev1;
    logic signed [15:0] read_prev2;

    assign first_average  = read_data[0][15:0];
    assign first_minimum  = read_data[0][31:16];
    assign first_maximum  = read_data[1][15:0];
    assign second_average = block_level_zero ? block_sample : read_data[1][31:16];
    assign second_minimum = block_level_zero ? block_sample : read_data[2][15:0];
    assign second_maximum = block_level_zero ? block_sample : read_data[2][31:16];
    assign read_prev1     = read_data[3][15:0];
    assign read_prev2     = read_data[3][31:16];

    // =========================================================================
    // Block stage
    // =========================================================================

    logic signed [16:0] average_sum;
    logic signed [17:0] prev_part;
    logic signed [17:0] block_prev_part;
    logic        [15:0] block_prev1;
    logic        [15:0] block_mtie;
    logic        [47:0] block_tdev;

    assign average_sum = 17'(first_average) + 17'(second_average);
    assign prev_part   = 18'(read_prev2) - (18'(read_prev1) <<< 1);

    // The block registers also drive the slot write of the level above
    always_ff @(posedge clk) begin
        if (block_clear) begin
            slot_average <= '0;
            slot_minimum <= '0;
            slot_maximum <= '0;
        end else if (block_store) begin
            slot_average <= block_sample;
            slot_minimum <= block_sample;
            slot_maximum <= block_sample;
        end else begin
            slot_average <= average_sum[16:1];
            slot_minimum <= (second_minimum < first_minimum) ? second_minimum : first_minimum;
            slot_maximum <= (second_maximum > first_maximum) ? second_maximum : first_maximum;
        end
    end

    always_ff @(posedge clk) begin
        block_prev_part <= prev_part;
        block_prev1     <= read_prev1;
        block_mtie      <= read_data[4][15:0];
        block_tdev      <= {read_data[5], read_data[4][31:16]};
    end

    // =========================================================================
    // Difference stage
    // =========================================================================

    logic signed [17:0] difference;
    logic        [15:0] block_range;
    logic        [16:0] difference_magnitude;
    logic               difference_negative;
    logic        [15:0] difference_mtie;
    logic        [31:0] difference_prev;
    logic        [47:0] difference_tdev;

    assign difference  = 18'($signed(slot_average)) + block_prev_part;
    assign block_range = slot_maximum - slot_minimum;

    always_ff @(posedge clk) begin
        difference_magnitude <= {17{difference_term}} & (difference[16:0] ^ {17{difference[17]}});
        difference_negative  <= difference_term & difference[17];
        difference_mtie      <= (block_range > block_mtie) ? block_range : block_mtie;
        difference_prev      <= {block_prev1, slot_average};
        difference_tdev      <= block_tdev;
    end

    // =========================================================================
    // Square and accumulate stages
    // =========================================================================

    logic [15:0] square_mtie;
    logic [31:0] square_prev;
    logic [15:0] stats_mtie;
    logic [47:0] stats_tdev;

    dmap_octave_tdev u_tdev (
        .clk         (clk),
        .magnitude   (difference_magnitude),
        .negative    (difference_negative),
        .accumulator (difference_tdev),
        .clear       (stats_clear),
        .result      (stats_tdev)
    );

    always_ff @(posedge clk) begin
        square_mtie <= difference_mtie;
        square_prev <= difference_prev;
    end

    always_ff @(posedge clk) begin
        if (stats_clear) begin
            stats_word_3 <= '0;
            stats_mtie   <= '0;
        end else begin
            stats_word_3 <= square_prev;
            stats_mtie   <= square_mtie;
        end
    end

    assign stats_word_4 = {stats_tdev[15:0], stats_mtie};
    assign stats_word_5 = stats_tdev[47:16];

endmodule
