// =============================================================================
// dmap_octave_schedule.sv : octave frame counter, schedule and validity
// =============================================================================

module dmap_octave_schedule (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        frame_start,
    input  logic        decode_start,
    input  logic        decision_start,
    input  logic        freeze,
    input  logic        clear_start,
    input  logic        frame_clear,
    input  logic        clearing,
    input  logic        clearing_at_slot,
    input  logic        frame_load,
    input  logic [32:0] frame_preset,
    output logic [32:0] frame_count,
    output logic        frozen_frame,
    output logic        frame_busy,
    output logic        decision_active,
    output logic        decision_first,
    output logic        decision_complete,
    output logic [4:0]  decision_level,
    output logic [4:0]  decision_slot_level,
    output logic        decision_output_slot,
    output logic        decision_pass,
    output logic        decision_block_valid,
    output logic        decision_term,
    output logic        term_increment,
    output logic [4:0]  term_level
);

    // =========================================================================
    // Frame counter
    // =========================================================================

    logic frame_active;
    logic frame_step;
    logic load_pending;
    logic load_now;
    logic frame_clk;

    assign frame_step = frame_active;
    assign load_now   = load_pending | frame_load;

    // Each gate also opens during reset, so that a reset that is already low
    // when simulation starts still clears the gated flops.
    dmap_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_start | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    // FC steps at the start of the frame after an active one, because that is
    // where the end of the active frame is first known.
    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= '0;
        end else if (load_now) begin
            frame_count <= frame_preset;
        end else begin
            frame_count <= frame_count + {32'd0, frame_step};
        end
    end

    // Frame activity. freeze and clearing_at_slot give their values at the
    // frame's slot-0 edge, and frame_clear marks a clear that started at or
    // after it, so the frame in which a clear starts is not counted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frozen_frame <= 1'b0;
            load_pending <= 1'b0;
        end else begin
            if (frame_clear) begin
                frame_active <= 1'b0;
            end else if (frame_start) begin
                frame_active <= ~clearing & ~clearing_at_slot & ~freeze;
            end
            if (frame_start) begin
                frozen_frame <= freeze;
                load_pending <= 1'b0;
            end else if (frame_load) begin
                load_pending <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Level decode
    // =========================================================================

    logic [30:0] lower_zero;
    logic [30:0] level_hit;
    logic [4:0]  odd_level;
    logic        odd_position;
    logic        odd_output;
    logic        even_frame;
    logic        decode_first;
    logic        decode_complete;
    logic [4:0]  decode_level;
    logic        decode_position;
    logic        decode_output;
    logic        decode_pass;

    // Bit i of m = FC[31:1] is FC[i + 1], and its level is i + 1
    for (genvar index = 0; index < 31; index++) begin : g_level_hit
        if (index == 0) begin : g_lowest
            assign lower_zero[index] = 1'b1;
        end else begin : g_upper
            assign lower_zero[index] = ~|frame_count[index:1];
        end
        assign level_hit[index] = frame_count[index + 1] & lower_zero[index];
    end

    always_comb begin
        odd_level    = '0;
        odd_position = 1'b0;
        odd_output   = 1'b0;
        for (int index = 0; index < 31; index++) begin
            odd_level    = odd_level | ({5{level_hit[index]}} & 5'(index + 1));
            odd_position = odd_position | (level_hit[index] & frame_count[index + 2]);
        end
        for (int index = 0; index < 30; index++) begin
            odd_output = odd_output | (level_hit[index] & frame_count[index + 3]);
        end
    end

    assign even_frame      = ~frame_count[0];
    assign decode_level    = even_frame ? 5'd0 : odd_level;
    assign decode_position = even_frame ? frame_count[1] : odd_position;
    assign decode_output   = even_frame ? frame_count[2] : odd_output;
    assign decode_pass     = even_frame | ~level_hit[30];
    assign decode_first    = even_frame & ~frame_count[1];
    assign decode_complete = decode_position;

    // =========================================================================
    // Frame plan
    // =========================================================================

    logic       plan_active;
    logic       plan_first;
    logic       plan_complete;
    logic [4:0] plan_level;
    logic       plan_output;
    logic       plan_pass;
    logic       plan_clk;

    dmap_clock_gate u_plan_gate (
        .clk         (clk),
        .enable      (decode_start | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (plan_clk)
    );

    always_ff @(posedge plan_clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_first    <= 1'b0;
            plan_complete <= 1'b0;
            plan_level    <= '0;
            plan_output   <= 1'b0;
            plan_pass     <= 1'b0;
        end else begin
            plan_first    <= decode_first;
            plan_complete <= decode_complete;
            plan_level    <= decode_level;
            plan_output   <= decode_output;
            plan_pass     <= decode_pass;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_active <= 1'b0;
        end else if (clear_start) begin
            plan_active <= 1'b0;
        end else if (decode_start) begin
            plan_active <= frame_active;
        end
    end

    // =========================================================================
    // Validity flags and block counts
    // =========================================================================

    logic [31:0] slot_valid_0;
    logic [31:0] slot_valid_1;
    logic [31:0] count_one;
    logic [31:0] count_two;
    logic [31:0] level_select;
    logic [31:0] level_up_select;
    logic        selected_slot_0;
    logic        selected_slot_1;
    logic        selected_count_two;
    logic        block_valid;
    logic        term;
    logic        plan_commit;
    logic [31:0] write_slot_0;
    logic [31:0] write_slot_1;
    logic [31:0] count_step;
    logic        flag_enable;
    logic        flag_clk;

    assign level_select       = 32'd1 << plan_level;
    assign level_up_select    = {level_select[30:0], 1'b0};
    assign selected_slot_0    = |(level_select & slot_valid_0);
    assign selected_slot_1    = |(level_select & slot_valid_1);
    assign selected_count_two = |(level_select & count_two);
    assign block_valid        = selected_slot_0 & (selected_slot_1 | (plan_level == 5'd0));
    assign term               = block_valid & selected_count_two;

    assign plan_commit  = decision_start & plan_active & ~clearing;
    assign write_slot_0 = level_up_select & {32{plan_complete & plan_pass & ~plan_output}};
    assign write_slot_1 = level_up_select & {32{plan_complete & plan_pass & plan_output}};
    assign count_step   = level_select & {32{plan_complete & block_valid}};
    assign flag_enable  = clearing | plan_commit;

    dmap_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_enable | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid_0 <= '0;
            slot_valid_1 <= '0;
            count_one    <= '0;
            count_two    <= '0;
        end else if (clearing) begin
            slot_valid_0 <= '0;
            slot_valid_1 <= '0;
            count_one    <= '0;
            count_two    <= '0;
        end else begin
            slot_valid_0 <= (slot_valid_0 & ~write_slot_0) | (write_slot_0 & {32{block_valid}}) | {31'd0, plan_first};
            slot_valid_1 <= (slot_valid_1 & ~write_slot_1) | (write_slot_1 & {32{block_valid}});
            count_one    <= count_one | count_step;
            count_two    <= count_two | (count_one & count_step);
        end
    end

    // =========================================================================
    // Frame decision
    // =========================================================================

    logic decision_clk;

    dmap_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (decision_start | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_first       <= 1'b0;
            decision_complete    <= 1'b0;
            decision_level       <= '0;
            decision_slot_level  <= '0;
            decision_output_slot <= 1'b0;
            decision_pass        <= 1'b0;
            decision_block_valid <= 1'b0;
            decision_term        <= 1'b0;
        end else begin
            decision_first       <= plan_first;
            decision_complete    <= plan_complete;
            decision_level       <= plan_level;
            decision_slot_level  <= plan_first ? 5'd0 : plan_level + 5'd1;
            decision_output_slot <= plan_output & ~plan_first;
            decision_pass        <= plan_pass;
            decision_block_valid <= block_valid;
            decision_term        <= term;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_active <= 1'b0;
            term_increment  <= 1'b0;
            term_level      <= '0;
        end else begin
            if (clear_start) begin
                decision_active <= 1'b0;
            end else if (decision_start) begin
                decision_active <= plan_active;
            end
            term_increment <= plan_commit & plan_complete & term;
            term_level     <= plan_level;
        end
    end

    assign frame_busy = frame_active | plan_active | decision_active;

endmodule
