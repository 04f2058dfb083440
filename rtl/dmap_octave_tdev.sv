// =============================================================================
// dmap_octave_tdev.sv : two-cycle squarer and saturating TDEV accumulator
// =============================================================================

module dmap_octave_tdev (
    input  logic        clk,
    input  logic [16:0] magnitude,
    input  logic        negative,
    input  logic [47:0] accumulator,
    input  logic        clear,
    output logic [47:0] result
);

    // The square stays below 2^34, so only the low accumulator bits enter the
    // tree and the high bits take a precomputed increment on the carry out.
    localparam int LOW    = 34;
    localparam int WIDTH  = LOW + 1;
    localparam int ROWS   = 19;
    localparam int LEVELS = 6;
    localparam int PREFIX = $clog2(WIDTH);

    function automatic int rows_after(int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    // =========================================================================
    // Partial products
    // =========================================================================

    // The sample difference arrives as its ones' complement e and sign s, and
    // (e + s)^2 = e^2 + s(2e + 1), so the correction is one more row.
    logic [ROWS-1:0][WIDTH-1:0] partial;

    always_comb begin
        partial[0] = WIDTH'(accumulator[LOW-1:0]);
        partial[1] = negative ? WIDTH'({magnitude, 1'b1}) : '0;
        for (int index = 0; index < 17; index++) begin
            partial[index + 2] = '0;
            if (magnitude[index]) begin
                partial[index + 2] = (WIDTH'(magnitude >> (index + 1)) << (2 * index + 2)) | (WIDTH'(1) << (2 * index));
            end
        end
    end

    // =========================================================================
    // Carry-save tree
    // =========================================================================

    for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
        localparam int COUNT = rows_after(level);

        wire [COUNT-1:0][WIDTH-1:0] rows;

        if (level == 0) begin : g_leaf
            assign rows = partial;
        end else begin : g_node
            localparam int INPUTS = rows_after(level - 1);
            localparam int GROUPS = INPUTS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                wire [WIDTH-1:0] in_a;
                wire [WIDTH-1:0] in_b;
                wire [WIDTH-1:0] in_c;
                wire [WIDTH-1:0] majority;

                assign in_a                = g_tree[level - 1].rows[3 * group];
                assign in_b                = g_tree[level - 1].rows[3 * group + 1];
                assign in_c                = g_tree[level - 1].rows[3 * group + 2];
                assign majority            = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
                assign rows[2 * group]     = in_a ^ in_b ^ in_c;
                assign rows[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
            end

            for (genvar rest = 0; rest < INPUTS - 3 * GROUPS; rest++) begin : g_pass
                assign rows[2 * GROUPS + rest] = g_tree[level - 1].rows[3 * GROUPS + rest];
            end
        end
    end

    // =========================================================================
    // Stage 1 register
    // =========================================================================

    logic [1:0][WIDTH-1:0] stage_rows;
    logic [47:LOW]         stage_high;
    logic [47:LOW]         stage_high_next;
    logic                  stage_high_full;

    always_ff @(posedge clk) begin
        stage_rows      <= g_tree[LEVELS].rows;
        stage_high      <= accumulator[47:LOW];
        stage_high_next <= accumulator[47:LOW] + 1'b1;
        stage_high_full <= &accumulator[47:LOW];
    end

    // =========================================================================
    // Stage 2 prefix adder and saturation
    // =========================================================================

    // Sklansky carry tree, written out so that the adder depth does not depend
    // on how synthesis maps a plain addition.
    logic [PREFIX:0][WIDTH-1:0] generate_bits;
    logic [PREFIX:0][WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0]           half_sum;
    logic [WIDTH-1:0]           low_sum;
    logic                       carry;

    assign half_sum          = stage_rows[0] ^ stage_rows[1];
    assign generate_bits[0]  = stage_rows[0] & stage_rows[1];
    assign propagate_bits[0] = half_sum;

    for (genvar level = 0; level < PREFIX; level++) begin : g_prefix
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            localparam int SOURCE = ((bit_index >> level) << level) - 1;

            if ((bit_index >> level) % 2 == 1) begin : g_merge
                assign generate_bits[level + 1][bit_index]  = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][SOURCE]);
                assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][SOURCE];
            end else begin : g_hold
                assign generate_bits[level + 1][bit_index]  = generate_bits[level][bit_index];
                assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
            end
        end
    end

    assign low_sum = half_sum ^ {generate_bits[PREFIX][WIDTH-2:0], 1'b0};
    assign carry   = low_sum[LOW];

    always_ff @(posedge clk) begin
        if (clear) begin
            result <= '0;
        end else if (carry & stage_high_full) begin
            result <= '1;
        end else if (carry) begin
            result <= {stage_high_next, low_sum[LOW-1:0]};
        end else begin
            result <= {stage_high, low_sum[LOW-1:0]};
        end
    end

endmodule
