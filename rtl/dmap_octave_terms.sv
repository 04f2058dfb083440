// =============================================================================
// dmap_octave_terms.sv : saturating TDEV term counters per level
// =============================================================================

module dmap_octave_terms (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clearing,
    input  logic        increment,
    input  logic [4:0]  increment_level,
    input  logic [4:0]  read_level,
    output logic [31:0] read_value
);

    wire [31:0] count [32];

    // =========================================================================
    // Increment pipeline
    // =========================================================================

    // Increments come at most once a frame, so the four stages (select,
    // read, low add, high add) never hold two increments of one level, and
    // the level stays put from one frame's plan to the next.
    logic [3:0]  select_valid;
    logic [31:0] select_onehot;
    logic [31:0] selected;
    logic [31:0] selected_count;
    logic [15:0] low_sum;
    logic        low_carry;
    logic [15:0] high_count;
    logic        high_full;
    logic [31:0] next_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= '0;
        end else begin
            select_valid <= {select_valid[2:0] & ~{3{clearing}}, increment & ~clearing};
        end
    end

    // One-hot select keeps the fanout of each select bit at one counter
    always_ff @(posedge clk) begin
        select_onehot <= 32'd1 << increment_level;
    end

    always_comb begin
        selected = '0;
        for (int level = 0; level < 32; level++) begin
            selected = selected | ({32{select_onehot[level]}} & count[level]);
        end
    end

    // The add is split at bit 16: the 32-bit count selected from a bank that
    // spans the octave channel did not increment within one period once
    // routed.
    always_ff @(posedge clk) begin
        selected_count         <= selected;
        {low_carry, low_sum}   <= {1'b0, selected_count[15:0]} + 17'd1;
        high_count             <= selected_count[31:16];
        high_full              <= &selected_count[31:16];
    end

    // Saturates at all ones
    always_ff @(posedge clk) begin
        if (clearing) begin
            next_value <= '0;
        end else if (low_carry & high_full) begin
            next_value <= '1;
        end else begin
            next_value <= {high_count + {15'd0, low_carry}, low_sum};
        end
    end

    // =========================================================================
    // Counter bank
    // =========================================================================

    for (genvar level = 0; level < 32; level++) begin : g_level
        logic        level_enable;
        logic        level_clk;
        logic [31:0] level_count;

        assign level_enable = clearing | (select_valid[3] & select_onehot[level]);

        dmap_clock_gate u_gate (
            .clk         (clk),
            .enable      (level_enable),
            .test_enable (test_enable),
            .gated_clk   (level_clk)
        );

        always_ff @(posedge level_clk) begin
            level_count <= next_value;
        end

        assign count[level] = level_count;
    end

    // =========================================================================
    // Host read
    // =========================================================================

    // The level comes from the register bridge across the die, so it is
    // registered here as a one-hot selection first. The register file waits
    // two cycles for the value.
    logic [31:0] read_select;
    logic [31:0] read_next;

    always_ff @(posedge clk) begin
        read_select <= 32'd1 << read_level;
    end

    always_comb begin
        read_next = '0;
        for (int level = 0; level < 32; level++) begin
            read_next = read_next | ({32{read_select[level]}} & count[level]);
        end
    end

    always_ff @(posedge clk) begin
        read_value <= read_next;
    end

endmodule
