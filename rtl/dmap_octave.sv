// =============================================================================
// dmap_octave.sv : octave engine for TDEV and MTIE
// =============================================================================

module dmap_octave #(
    parameter int CLIENTS = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         sample_valid,
    input  logic [3:0]   sample_client,
    input  logic [15:0]  sample_value,
    input  logic         freeze,
    input  logic         clear_command,
    input  logic         frame_load_command,
    input  logic [32:0]  frame_preset,
    output logic [32:0]  frame_count,
    output logic         clearing,
    output logic         frozen,
    input  logic         host_read_request,
    input  logic [8:0]   host_read_entry,
    output logic         host_read_done,
    output logic         host_read_error,
    output logic [191:0] host_read_data,
    input  logic [4:0]   terms_level,
    output logic [31:0]  terms_value
);

    // Pipeline depth
    localparam int READ_TO_WRITE    = 6;
    localparam int BLOCK_STAGE      = 2;
    localparam int DIFFERENCE_STAGE = 3;
    localparam int STATS_STAGE      = READ_TO_WRITE - 1;

    if (READ_TO_WRITE >= CLIENTS) begin : g_depth_check
        $error("octave read-to-write depth must stay below CLIENTS");
    end

    // =========================================================================
    // Input registers and sample delay
    // =========================================================================

    // FREEZE, FRAME_LOAD and the start and end of a clear act on frames by
    // their slot-0 edge. Client 0's sample of a frame starts the frame here
    // at the ninth edge after the frame's slot-0 edge, so FREEZE and
    // FRAME_LOAD pass COMMAND_DELAY flops, the clear status SLOT_DELAY flops
    // and the clear's start CLEAR_DELAY more flops before they meet the frame
    // starts, which keeps their order against the slot-0 edges. The clear
    // itself starts at once.
    localparam int COMMAND_DELAY = 8;
    localparam int SLOT_DELAY    = 9;
    localparam int CLEAR_DELAY   = 7;

    logic                     in_valid;
    logic [3:0]               in_client;
    logic [15:0]              in_value;
    logic [COMMAND_DELAY-1:0] freeze_delay;
    logic [COMMAND_DELAY-1:0] frame_load_delay;
    logic [SLOT_DELAY-1:0]    clearing_delay;
    logic [CLEAR_DELAY-1:0]   clear_delay;
    logic                     in_freeze;
    logic                     in_clear;
    logic                     in_frame_load;
    logic [2:0]               stage_valid;
    logic [3:0]               stage_client [3];
    logic [15:0]              stage_value [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid         <= 1'b0;
            freeze_delay     <= '0;
            frame_load_delay <= '0;
            clearing_delay   <= '0;
            clear_delay      <= '0;
            in_freeze        <= 1'b0;
            in_clear         <= 1'b0;
            in_frame_load    <= 1'b0;
            stage_valid      <= '0;
        end else begin
            in_valid         <= sample_valid;
            freeze_delay     <= {freeze_delay[COMMAND_DELAY-2:0], freeze};
            frame_load_delay <= {frame_load_delay[COMMAND_DELAY-2:0], frame_load_command};
            clearing_delay   <= {clearing_delay[SLOT_DELAY-2:0], clearing};
            clear_delay      <= {clear_delay[CLEAR_DELAY-2:0], in_clear};
            in_freeze        <= freeze_delay[COMMAND_DELAY-1];
            in_clear         <= clear_command;
            in_frame_load    <= frame_load_delay[COMMAND_DELAY-1];
            stage_valid      <= {stage_valid[1:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        in_client       <= sample_client;
        in_value        <= sample_value;
        stage_client[0] <= in_client;
        stage_value[0]  <= in_value;
        stage_client[1] <= stage_client[0];
        stage_value[1]  <= stage_value[0];
        stage_client[2] <= stage_client[1];
        stage_value[2]  <= stage_value[1];
    end

    // =========================================================================
    // Frame counter load value
    // =========================================================================

    // FC takes the value that FRAME_PRESET holds when the FRAME_LOAD write
    // takes effect, since the load itself waits for the next frame start.
    logic [32:0] load_value;
    logic        load_value_clk;

    dmap_clock_gate u_load_value_gate (
        .clk         (clk),
        .enable      (frame_load_command | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (load_value_clk)
    );

    always_ff @(posedge load_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_value <= '0;
        end else begin
            load_value <= frame_preset;
        end
    end

    // =========================================================================
    // Frame schedule
    // =========================================================================

    logic       frame_start;
    logic       decode_start;
    logic       decision_start;
    logic       frozen_frame;
    logic       frame_busy;
    logic       decision_active;
    logic       decision_first;
    logic       decision_complete;
    logic [4:0] decision_level;
    logic [4:0] decision_slot_level;
    logic       decision_output_slot;
    logic       decision_pass;
    logic       decision_block_valid;
    logic       decision_term;
    logic       term_increment;
    logic [4:0] term_level;

    assign frame_start    = in_valid & (in_client == 4'd0);
    assign decode_start   = stage_valid[0] & (stage_client[0] == 4'd0);
    assign decision_start = stage_valid[1] & (stage_client[1] == 4'd0);

    dmap_octave_schedule u_schedule (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_enable          (test_enable),
        .frame_start          (frame_start),
        .decode_start         (decode_start),
        .decision_start       (decision_start),
        .freeze               (in_freeze),
        .clear_start          (in_clear),
        .frame_clear          (clear_delay[CLEAR_DELAY-1]),
        .clearing             (clearing),
        .clearing_at_slot     (clearing_delay[SLOT_DELAY-1]),
        .frame_load           (in_frame_load),
        .frame_preset         (load_value),
        .frame_count          (frame_count),
        .frozen_frame         (frozen_frame),
        .frame_busy           (frame_busy),
        .decision_active      (decision_active),
        .decision_first       (decision_first),
        .decision_complete    (decision_complete),
        .decision_level       (decision_level),
        .decision_slot_level  (decision_slot_level),
        .decision_output_slot (decision_output_slot),
        .decision_pass        (decision_pass),
        .decision_block_valid (decision_block_valid),
        .decision_term        (decision_term),
        .term_increment       (term_increment),
        .term_level           (term_level)
    );

    dmap_octave_terms u_terms (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .clearing        (clearing),
        .increment       (term_increment),
        .increment_level (term_level),
        .read_level      (terms_level),
        .read_value      (terms_value)
    );

    // =========================================================================
    // Memory clear
    // =========================================================================

    logic       clear_running;
    logic [8:0] clear_address;
    logic       clear_write_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_running <= 1'b1;
            clear_address <= '0;
        end else if (in_clear) begin
            clear_running <= 1'b1;
            clear_address <= '0;
        end else if (clear_running) begin
            clear_running <= ~&clear_address;
            clear_address <= clear_address + 9'd1;
        end
    end

    // =========================================================================
    // Update and host read issue
    // =========================================================================

    logic [STATS_STAGE:0]      op_update;
    logic [BLOCK_STAGE:0]      op_store;
    logic [STATS_STAGE:0]      op_clear;
    logic [BLOCK_STAGE:0]      op_host;
    logic [8:0]                op_entry [STATS_STAGE+1];
    logic [8:0]                op_slot_entry [BLOCK_STAGE+1];
    logic [BLOCK_STAGE:0]      op_level_zero;
    logic [15:0]               op_sample [BLOCK_STAGE+1];
    logic [BLOCK_STAGE:0]      op_output_slot;
    logic [BLOCK_STAGE:0]      op_pass;
    logic [STATS_STAGE:0]      op_block_valid;
    logic [DIFFERENCE_STAGE:0] op_term;

    logic       issue_first;
    logic       slot_write;
    logic       issue_complete;
    logic       issue_host;
    logic       host_pending;
    logic [8:0] host_entry;
    logic       host_conflict;
    logic       host_refused;
    logic [8:0] update_entry;

    assign update_entry   = {stage_client[2], decision_level};
    assign slot_write     = (op_update[BLOCK_STAGE] & op_pass[BLOCK_STAGE]) | op_store[BLOCK_STAGE];
    assign issue_first    = stage_valid[2] & decision_active & decision_first;
    assign issue_complete = stage_valid[2] & decision_active & decision_complete;

    // A host read takes port A only when neither port B write of the same edge
    // hits its entry, so the six words are never caught mid-update.
    assign host_conflict = (slot_write & (op_slot_entry[BLOCK_STAGE] == host_entry))
                         | (op_update[STATS_STAGE] & op_block_valid[STATS_STAGE] & (op_entry[STATS_STAGE] == host_entry));
    assign issue_host    = host_pending & ~clearing & ~issue_complete & ~host_conflict;
    assign host_refused  = host_pending & clearing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 1'b0;
        end else if (host_read_request) begin
            host_pending <= 1'b1;
        end else if (issue_host | host_refused) begin
            host_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (host_read_request) begin
            host_entry <= host_read_entry;
        end
    end

    // =========================================================================
    // Operation pipeline
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_update <= '0;
            op_store  <= '0;
            op_clear  <= '0;
            op_host   <= '0;
        end else begin
            op_update <= {op_update[STATS_STAGE-1:0], issue_complete};
            op_store  <= {op_store[BLOCK_STAGE-1:0], issue_first};
            op_clear  <= {op_clear[STATS_STAGE-1:0], clear_running};
            op_host   <= {op_host[BLOCK_STAGE-1:0], issue_host};
        end
    end

    always_ff @(posedge clk) begin
        op_entry[0]      <= clear_running ? clear_address : update_entry;
        op_slot_entry[0] <= clear_running ? clear_address : {stage_client[2], decision_slot_level};
        op_sample[0]     <= stage_value[2];
        op_level_zero    <= {op_level_zero[BLOCK_STAGE-1:0], decision_level == 5'd0};
        op_output_slot   <= {op_output_slot[BLOCK_STAGE-1:0], decision_output_slot};
        op_pass          <= {op_pass[BLOCK_STAGE-1:0], decision_pass};
        op_block_valid   <= {op_block_valid[STATS_STAGE-1:0], decision_block_valid};
        op_term          <= {op_term[DIFFERENCE_STAGE-1:0], decision_term};
        for (int stage = 1; stage <= STATS_STAGE; stage++) begin
            op_entry[stage] <= op_entry[stage - 1];
        end
        for (int stage = 1; stage <= BLOCK_STAGE; stage++) begin
            op_slot_entry[stage] <= op_slot_entry[stage - 1];
            op_sample[stage]     <= op_sample[stage - 1];
        end
    end

    // =========================================================================
    // Port A registers
    // =========================================================================

    logic       a_enable_slot_0;
    logic       a_enable_slot_1;
    logic       a_enable_stats;
    logic [8:0] a_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable_slot_0 <= 1'b0;
            a_enable_slot_1 <= 1'b0;
            a_enable_stats  <= 1'b0;
        end else begin
            a_enable_slot_0 <= issue_complete | issue_host;
            a_enable_slot_1 <= (issue_complete & (decision_level != 5'd0)) | issue_host;
            a_enable_stats  <= issue_complete | issue_host;
        end
    end

    always_ff @(posedge clk) begin
        a_address <= issue_host ? host_entry : update_entry;
    end

    // =========================================================================
    // Datapath
    // =========================================================================

    logic [5:0][31:0] read_data;
    logic [15:0]      slot_average;
    logic [15:0]      slot_minimum;
    logic [15:0]      slot_maximum;
    logic [31:0]      stats_word_3;
    logic [31:0]      stats_word_4;
    logic [31:0]      stats_word_5;

    dmap_octave_datapath u_datapath (
        .clk              (clk),
        .read_data        (read_data),
        .block_level_zero (op_level_zero[BLOCK_STAGE]),
        .block_sample     (op_sample[BLOCK_STAGE]),
        .block_store      (op_store[BLOCK_STAGE]),
        .block_clear      (op_clear[BLOCK_STAGE]),
        .difference_term  (op_term[DIFFERENCE_STAGE]),
        .stats_clear      (op_clear[STATS_STAGE]),
        .slot_average     (slot_average),
        .slot_minimum     (slot_minimum),
        .slot_maximum     (slot_maximum),
        .stats_word_3     (stats_word_3),
        .stats_word_4     (stats_word_4),
        .stats_word_5     (stats_word_5)
    );

    // =========================================================================
    // Port B registers
    // =========================================================================

    logic [2:0] b_slot_write;
    logic       b_slot_mask_low;
    logic       b_slot_mask_high;
    logic [8:0] b_slot_address;
    logic       b_stats_write;
    logic [8:0] b_stats_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_slot_write        <= '0;
            b_stats_write       <= 1'b0;
            clear_write_pending <= 1'b0;
        end else begin
            b_slot_write[0]     <= (slot_write & ~op_output_slot[BLOCK_STAGE]) | op_clear[BLOCK_STAGE];
            b_slot_write[1]     <= slot_write | op_clear[BLOCK_STAGE];
            b_slot_write[2]     <= (slot_write & op_output_slot[BLOCK_STAGE]) | op_clear[BLOCK_STAGE];
            b_stats_write       <= (op_update[STATS_STAGE] & op_block_valid[STATS_STAGE]) | op_clear[STATS_STAGE];
            clear_write_pending <= op_clear[STATS_STAGE];
        end
    end

    always_ff @(posedge clk) begin
        b_slot_mask_low  <= ~op_output_slot[BLOCK_STAGE] | op_clear[BLOCK_STAGE];
        b_slot_mask_high <= op_output_slot[BLOCK_STAGE] | op_clear[BLOCK_STAGE];
        b_slot_address   <= op_slot_entry[BLOCK_STAGE];
        b_stats_address  <= op_entry[STATS_STAGE];
    end

    // =========================================================================
    // Octave memory
    // =========================================================================

    dmap_sram_2p u_octave_sram_0 (
        .clk            (clk),
        .a_enable       (a_enable_slot_0),
        .a_write_enable (1'b0),
        .a_address      (a_address),
        .a_write_data   (32'd0),
        .a_write_mask   (32'd0),
        .a_read_data    (read_data[0]),
        .b_write_enable (b_slot_write[0]),
        .b_address      (b_slot_address),
        .b_write_data   ({slot_minimum, slot_average}),
        .b_write_mask   (32'hFFFF_FFFF)
    );

    dmap_sram_2p u_octave_sram_1 (
        .clk            (clk),
        .a_enable       (a_enable_slot_0),
        .a_write_enable (1'b0),
        .a_address      (a_address),
        .a_write_data   (32'd0),
        .a_write_mask   (32'd0),
        .a_read_data    (read_data[1]),
        .b_write_enable (b_slot_write[1]),
        .b_address      (b_slot_address),
        .b_write_data   ({slot_average, slot_maximum}),
        .b_write_mask   ({{16{b_slot_mask_high}}, {16{b_slot_mask_low}}})
    );

    dmap_sram_2p u_octave_sram_2 (
        .clk            (clk),
        .a_enable       (a_enable_slot_1),
        .a_write_enable (1'b0),
        .a_address      (a_address),
        .a_write_data   (32'd0),
        .a_write_mask   (32'd0),
        .a_read_data    (read_data[2]),
        .b_write_enable (b_slot_write[2]),
        .b_address      (b_slot_address),
        .b_write_data   ({slot_maximum, slot_minimum}),
        .b_write_mask   (32'hFFFF_FFFF)
    );

    dmap_sram_2p u_octave_sram_3 (
        .clk            (clk),
        .a_enable       (a_enable_stats),
        .a_write_enable (1'b0),
        .a_address      (a_address),
        .a_write_data   (32'd0),
        .a_write_mask   (32'd0),
        .a_read_data    (read_data[3]),
        .b_write_enable (b_stats_write),
        .b_address      (b_stats_address),
        .b_write_data   (stats_word_3),
        .b_write_mask   (32'hFFFF_FFFF)
    );

    dmap_sram_2p u_octave_sram_4 (
        .clk            (clk),
        .a_enable       (a_enable_stats),
        .a_write_enable (1'b0),
        .a_address      (a_address),
        .a_write_data   (32'd0),
        .a_write_mask   (32'd0),
        .a_read_data    (read_data[4]),
        .b_write_enable (b_stats_write),
        .b_address      (b_stats_address),
        .b_write_data   (stats_word_4),
        .b_write_mask   (32'hFFFF_FFFF)
    );

    dmap_sram_2p u_octave_sram_5 (
        .clk            (clk),
        .a_enable       (a_enable_stats),
        .a_write_enable (1'b0),
        .a_address      (a_address),
        .a_write_data   (32'd0),
        .a_write_mask   (32'd0),
        .a_read_data    (read_data[5]),
        .b_write_enable (b_stats_write),
        .b_address      (b_stats_address),
        .b_write_data   (stats_word_5),
        .b_write_mask   (32'hFFFF_FFFF)
    );

    // =========================================================================
    // Host read latch
    // =========================================================================

    logic host_clk;

    dmap_clock_gate u_host_gate (
        .clk         (clk),
        .enable      (op_host[BLOCK_STAGE]),
        .test_enable (test_enable),
        .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
        host_read_data <= read_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read_done  <= 1'b0;
            host_read_error <= 1'b0;
        end else begin
            host_read_done  <= op_host[BLOCK_STAGE] | host_refused;
            host_read_error <= host_refused;
        end
    end

    // =========================================================================
    // Status
    // =========================================================================

    logic engine_busy;

    assign clearing    = in_clear | clear_running | (|op_clear) | clear_write_pending;
    assign engine_busy = frame_busy | (|op_update) | (|op_store) | (|b_slot_write) | b_stats_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frozen <= 1'b0;
        end else begin
            frozen <= frozen_frame & ~clearing & ~engine_busy;
        end
    end

endmodule
