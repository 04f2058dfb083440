// =============================================================================
// dmap_reg_file.sv : register map, snapshot and host reads
// =============================================================================

module dmap_reg_file #(
    parameter int CLIENTS = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               access_start,
    input  logic               access_write,
    input  logic [15:0]        access_address,
    input  logic [31:0]        access_data,
    output logic               access_done,
    output logic               access_error,
    output logic [31:0]        access_rdata,
    output logic [CLIENTS-1:0] client_enable,
    output logic [5:0]         gain_proportional,
    output logic [5:0]         gain_integral,
    output logic [31:0]        freq_init,
    output logic [31:0]        tone_step,
    output logic [5:0]         octave_shift,
    output logic [5:0]         capture_shift,
    output logic [5:0]         correlator_shift,
    output logic               freeze,
    output logic [32:0]        frame_preset,
    output logic               meas_start,
    output logic               meas_stop,
    output logic               octave_clear,
    output logic               capture_arm,
    output logic               frame_load,
    input  logic [1:0]         meas_state,
    input  logic               meas_busy,
    input  logic [31:0]        corr_cycles,
    input  logic               octave_clearing,
    input  logic               octave_frozen,
    input  logic [32:0]        frame_count,
    input  logic               capture_armed,
    input  logic               capture_running,
    input  logic               capture_done,
    input  logic               context_valid,
    input  logic [3:0]         context_client,
    input  logic [47:0]        context_count,
    input  logic [47:0]        context_phase,
    input  logic [47:0]        context_integ,
    input  logic [31:0]        context_freq,
    input  logic               origin_valid,
    input  logic [3:0]         origin_client,
    input  logic [47:0]        origin_value,
    input  logic               tie_valid,
    input  logic [3:0]         tie_client,
    input  logic [47:0]        tie_value,
    input  logic               accum_valid,
    input  logic [3:0]         accum_client,
    input  logic [47:0]        accum_i,
    input  logic [47:0]        accum_q,
    output logic               octave_read_request,
    output logic [8:0]         octave_read_entry,
    input  logic               octave_read_done,
    input  logic               octave_read_error,
    input  logic [191:0]       octave_read_data,
    output logic [4:0]         terms_level,
    input  logic [31:0]        terms_value,
    output logic               capture_read_request,
    output logic [3:0]         capture_read_client,
    output logic [6:0]         capture_read_index,
    input  logic               capture_read_done,
    input  logic [31:0]        capture_read_data
);

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    localparam logic [3:0] GLOBAL_ID              = 4'h0;
    localparam logic [3:0] GLOBAL_CLIENT_EN       = 4'h1;
    localparam logic [3:0] GLOBAL_LOOP_GAIN       = 4'h2;
    localparam logic [3:0] GLOBAL_FREQ_INIT       = 4'h3;
    localparam logic [3:0] GLOBAL_TONE_STEP       = 4'h4;
    localparam logic [3:0] GLOBAL_SCALE           = 4'h5;
    localparam logic [3:0] GLOBAL_COMMAND         = 4'h6;
    localparam logic [3:0] GLOBAL_STATUS          = 4'h7;
    localparam logic [3:0] GLOBAL_OCT_CTRL        = 4'h8;
    localparam logic [3:0] GLOBAL_FRAME_LO        = 4'h9;
    localparam logic [3:0] GLOBAL_FRAME_HI        = 4'hA;
    localparam logic [3:0] GLOBAL_PRESET_LO       = 4'hB;
    localparam logic [3:0] GLOBAL_PRESET_HI       = 4'hC;
    localparam logic [3:0] GLOBAL_CORR_CYCLES     = 4'hD;
    localparam logic [3:0] GLOBAL_SNAPSHOT_HI     = 4'hE;

    localparam logic [3:0] CLIENT_W_LO            = 4'h0;
    localparam logic [3:0] CLIENT_PHASE_LO        = 4'h2;
    localparam logic [3:0] CLIENT_INTEG_LO        = 4'h4;
    localparam logic [3:0] CLIENT_I_LO            = 4'h6;
    localparam logic [3:0] CLIENT_Q_LO            = 4'h8;
    localparam logic [3:0] CLIENT_ORIGIN_LO       = 4'hA;
    localparam logic [3:0] CLIENT_FREQ            = 4'hC;
    localparam logic [3:0] CLIENT_TIE_LO          = 4'hD;
    localparam logic [3:0] CLIENT_TIE_HI          = 4'hE;
    localparam logic [3:0] CLIENT_UNMAPPED        = 4'hF;

    logic       area_global;
    logic       area_client;
    logic       area_terms;
    logic       area_octave;
    logic       area_capture;
    logic [3:0] register_index;
    logic [3:0] target_client;
    logic       target_exists;
    logic       capture_exists;
    logic       client_high;
    logic [2:0] octave_word;

    // Reads take their selection from registers loaded at the start of the
    // access, and a per-client value is sampled into a local register before
    // it is returned, so that no path runs from the bridge's address through
    // the read multiplexer and across the die to the response register.
    // The selections are one-hot, so that each bit gates one source where it
    // stands and no encoded index is decoded across the die.
    logic [15:0] read_select;
    logic [3:0]  read_client;
    logic [5:0]  read_word;

    assign area_global    = access_address[15:4] == 12'h000;
    assign area_client    = access_address[15:8] == 8'h01;
    assign area_terms     = access_address[15:5] == 11'h010;
    assign area_octave    = access_address[15:12] == 4'h1;
    assign area_capture   = access_address[15:11] == 5'b00100;
    assign register_index = access_address[3:0];
    assign target_client  = access_address[7:4];
    assign target_exists  = 32'(target_client) < CLIENTS;
    assign capture_exists = 32'(access_address[10:7]) < CLIENTS;
    assign octave_word    = access_address[2:0];

    // Odd offsets up to 0xB, and TIE_HI, return the snapshot register
    assign client_high = (register_index == CLIENT_TIE_HI) || (register_index[0] && register_index < CLIENT_FREQ);

    // -------------------------------------------------------------------------
    // Global register writes
    // -------------------------------------------------------------------------

    logic global_write;

    assign global_write = access_start & access_write & area_global;

    logic [6:0] config_write;
    logic [6:0] config_clock;

    assign config_write[0] = global_write && register_index == GLOBAL_CLIENT_EN;
    assign config_write[1] = global_write && register_index == GLOBAL_LOOP_GAIN;
    assign config_write[2] = global_write && register_index == GLOBAL_FREQ_INIT;
    assign config_write[3] = global_write && register_index == GLOBAL_TONE_STEP;
    assign config_write[4] = global_write && register_index == GLOBAL_SCALE;
    assign config_write[5] = global_write && register_index == GLOBAL_PRESET_LO;

    // Every gate is open during reset, so flops still clear at a clock edge
    // in a simulation that starts with the reset already low.
    for (genvar g = 0; g < 7; g++) begin : g_config_gate
        dmap_clock_gate u_config_gate (
            .clk         (clk),
            .enable      (!rst_n || config_write[g]),
            .test_enable (test_enable),
            .gated_clk   (config_clock[g])
        );
    end

    logic [31:0] preset_low;
    logic        preset_high;

    assign frame_preset = {preset_high, preset_low};

    always_ff @(posedge config_clock[0] or negedge rst_n) begin
        if (!rst_n) begin
            client_enable <= '0;
        end else begin
            client_enable <= access_data[CLIENTS-1:0];
        end
    end

    always_ff @(posedge config_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            gain_proportional <= 6'd4;
            gain_integral     <= 6'd8;
        end else begin
            gain_proportional <= access_data[5:0];
            gain_integral     <= access_data[13:8];
        end
    end

    always_ff @(posedge config_clock[2] or negedge rst_n) begin
        if (!rst_n) begin
            freq_init <= 32'd0;
        end else begin
            freq_init <= access_data;
        end
    end

    always_ff @(posedge config_clock[3] or negedge rst_n) begin
        if (!rst_n) begin
            tone_step <= 32'd0;
        end else begin
            tone_step <= access_data;
        end
    end

    always_ff @(posedge config_clock[4] or negedge rst_n) begin
        if (!rst_n) begin
            octave_shift     <= 6'd0;
            capture_shift    <= 6'd0;
            correlator_shift <= 6'd0;
        end else begin
            octave_shift     <= access_data[5:0];
            capture_shift    <= access_data[13:8];
            correlator_shift <= access_data[21:16];
        end
    end

    always_ff @(posedge config_clock[5] or negedge rst_n) begin
        if (!rst_n) begin
            preset_low <= 32'd0;
        end else begin
            preset_low <= access_data;
        end
    end

    // Single-bit registers and command pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze           <= 1'b0;
            preset_high      <= 1'b0;
            meas_start       <= 1'b0;
            meas_stop        <= 1'b0;
            octave_clear     <= 1'b0;
            capture_arm      <= 1'b0;
            frame_load       <= 1'b0;
        end else begin
            if (global_write && register_index == GLOBAL_OCT_CTRL) begin
                freeze <= access_data[0];
            end
            if (global_write && register_index == GLOBAL_PRESET_HI) begin
                preset_high <= access_data[0];
            end
            meas_start   <= global_write && register_index == GLOBAL_COMMAND && access_data[0];
            meas_stop    <= global_write && register_index == GLOBAL_COMMAND && access_data[1] && !access_data[0];
            octave_clear <= global_write && register_index == GLOBAL_COMMAND && access_data[2];
            capture_arm  <= global_write && register_index == GLOBAL_COMMAND && access_data[3];
            frame_load   <= global_write && register_index == GLOBAL_COMMAND && access_data[4];
        end
    end

    // -------------------------------------------------------------------------
    // Global register reads
    // -------------------------------------------------------------------------

    logic [31:0] snapshot;
    logic [31:0] global_value;
    logic        global_mapped;

    // Register 0x0F is unmapped; COMMAND reads as zero.
    localparam logic [15:0] GLOBAL_MAPPED = 16'h7FFF;

    logic [31:0] global_word [16];

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            global_word[index] = 32'd0;
        end
        global_word[GLOBAL_ID]          = {16'h444D, 8'h01, 8'(CLIENTS)};
        global_word[GLOBAL_CLIENT_EN]   = 32'(client_enable);
        global_word[GLOBAL_LOOP_GAIN]   = {18'd0, gain_integral, 2'd0, gain_proportional};
        global_word[GLOBAL_FREQ_INIT]   = freq_init;
        global_word[GLOBAL_TONE_STEP]   = tone_step;
        global_word[GLOBAL_SCALE]       = {10'd0, correlator_shift, 2'd0, capture_shift, 2'd0, octave_shift};
        global_word[GLOBAL_STATUS]      = {21'd0, capture_done, capture_running, capture_armed, 2'd0,
                                           octave_frozen, octave_clearing, 1'b0, meas_busy, meas_state};
        global_word[GLOBAL_OCT_CTRL]    = {31'd0, freeze};
        global_word[GLOBAL_FRAME_LO]    = frame_count[31:0];
        global_word[GLOBAL_FRAME_HI]    = snapshot;
        global_word[GLOBAL_PRESET_LO]   = preset_low;
        global_word[GLOBAL_PRESET_HI]   = {31'd0, preset_high};
        global_word[GLOBAL_CORR_CYCLES] = corr_cycles;
        global_word[GLOBAL_SNAPSHOT_HI] = snapshot;
    end

    always_comb begin
        global_value = 32'd0;
        for (int index = 0; index < 16; index++) begin
            global_value = global_value | ({32{read_select[index]}} & global_word[index]);
        end
        global_mapped = |(read_select & GLOBAL_MAPPED);
    end

    // Writes finish as they start, so their check decodes the address itself
    logic write_allowed;

    always_comb begin
        case (register_index)
            GLOBAL_CLIENT_EN, GLOBAL_LOOP_GAIN, GLOBAL_FREQ_INIT, GLOBAL_TONE_STEP,
            GLOBAL_SCALE, GLOBAL_COMMAND, GLOBAL_OCT_CTRL, GLOBAL_PRESET_LO,
            GLOBAL_PRESET_HI: write_allowed = 1'b1;
            default:          write_allowed = 1'b0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Client value capture
    // -------------------------------------------------------------------------

    // Per-client values are taken from the update pipelines as the client
    // passes, which is at most CLIENTS cycles away.
    logic        client_hit;
    logic [47:0] client_value;
    logic        client_signed;

    // Offsets of the per-client values, with the pipeline each is taken from
    // and whether its snapshot half is sign-extended.
    logic [15:0] client_valid;
    logic [15:0] client_signed_word;
    logic [47:0] client_word [16];

    always_comb begin
        client_valid       = 16'd0;
        client_signed_word = 16'd0;
        for (int index = 0; index < 16; index++) begin
            client_word[index] = 48'd0;
        end
        client_valid[CLIENT_W_LO]      = context_valid && context_client == read_client;
        client_valid[CLIENT_PHASE_LO]  = context_valid && context_client == read_client;
        client_valid[CLIENT_INTEG_LO]  = context_valid && context_client == read_client;
        client_valid[CLIENT_I_LO]      = accum_valid && accum_client == read_client;
        client_valid[CLIENT_Q_LO]      = accum_valid && accum_client == read_client;
        client_valid[CLIENT_ORIGIN_LO] = origin_valid && origin_client == read_client;
        client_valid[CLIENT_FREQ]      = context_valid && context_client == read_client;
        client_valid[CLIENT_TIE_LO]    = tie_valid && tie_client == read_client;
        client_word[CLIENT_W_LO]       = context_count;
        client_word[CLIENT_PHASE_LO]   = context_phase;
        client_word[CLIENT_INTEG_LO]   = context_integ;
        client_word[CLIENT_I_LO]       = accum_i;
        client_word[CLIENT_Q_LO]       = accum_q;
        client_word[CLIENT_ORIGIN_LO]  = origin_value;
        client_word[CLIENT_FREQ]       = {16'd0, context_freq};
        client_word[CLIENT_TIE_LO]     = tie_value;
        client_signed_word[CLIENT_INTEG_LO]  = 1'b1;
        client_signed_word[CLIENT_I_LO]      = 1'b1;
        client_signed_word[CLIENT_Q_LO]      = 1'b1;
        client_signed_word[CLIENT_ORIGIN_LO] = 1'b1;
        client_signed_word[CLIENT_TIE_LO]    = 1'b1;
    end

    always_comb begin
        client_value = 48'd0;
        for (int index = 0; index < 16; index++) begin
            client_value = client_value | ({48{read_select[index]}} & client_word[index]);
        end
        client_hit    = |(read_select & client_valid);
        client_signed = |(read_select & client_signed_word);
    end

    // -------------------------------------------------------------------------
    // Access sequencing
    // -------------------------------------------------------------------------

    localparam logic [2:0] ACCESS_IDLE    = 3'd0;
    localparam logic [2:0] ACCESS_CLIENT  = 3'd1;
    localparam logic [2:0] ACCESS_TERMS   = 3'd2;
    localparam logic [2:0] ACCESS_OCTAVE  = 3'd3;
    localparam logic [2:0] ACCESS_CAPTURE = 3'd4;

    localparam logic [2:0] ACCESS_GLOBAL  = 3'd5;
    localparam logic [2:0] ACCESS_WORD    = 3'd6;

    logic        sample_hit;
    logic [47:0] sample_value;
    logic        sample_signed;
    logic [2:0]  access_state;
    logic [2:0]  state_next;
    logic        terms_wait;
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_data;
    logic        snapshot_load;
    logic [31:0] snapshot_next;
    logic        octave_request_next;
    logic        capture_request_next;

    assign terms_level         = access_address[4:0];
    assign octave_read_entry   = access_address[11:3];
    assign capture_read_client = access_address[10:7];
    assign capture_read_index  = access_address[6:0];

    always_comb begin
        state_next           = access_state;
        finish               = 1'b0;
        finish_error         = 1'b0;
        finish_data          = 32'd0;
        snapshot_load        = 1'b0;
        snapshot_next        = 32'd0;
        octave_request_next  = 1'b0;
        capture_request_next = 1'b0;
        case (access_state)
            ACCESS_IDLE: begin
                if (access_start) begin
                    if (area_global && access_write) begin
                        finish       = 1'b1;
                        finish_error = !write_allowed;
                    end else if (area_global) begin
                        state_next = ACCESS_GLOBAL;
                    end else if (access_write) begin
                        finish       = 1'b1;
                        finish_error = 1'b1;
                    end else if (area_client && target_exists && register_index != CLIENT_UNMAPPED) begin
                        if (client_high) begin
                            finish      = 1'b1;
                            finish_data = snapshot;
                        end else begin
                            state_next = ACCESS_CLIENT;
                        end
                    end else if (area_terms) begin
                        state_next = ACCESS_TERMS;
                    end else if (area_octave && octave_word < 3'd6) begin
                        if (octave_word == 3'd0) begin
                            octave_request_next = 1'b1;
                            state_next          = ACCESS_OCTAVE;
                        end else begin
                            state_next = ACCESS_WORD;
                        end
                    end else if (area_capture && capture_exists) begin
                        capture_request_next = 1'b1;
                        state_next           = ACCESS_CAPTURE;
                    end else begin
                        finish       = 1'b1;
                        finish_error = 1'b1;
                    end
                end
            end
            ACCESS_GLOBAL: begin
                finish       = 1'b1;
                finish_error = !global_mapped;
                finish_data  = global_value;
                state_next   = ACCESS_IDLE;
                if (read_select[GLOBAL_FRAME_LO]) begin
                    snapshot_load = 1'b1;
                    snapshot_next = {31'd0, frame_count[32]};
                end
            end
            ACCESS_WORD: begin
                finish      = 1'b1;
                for (int word = 1; word < 6; word++) begin
                    finish_data = finish_data | ({32{read_word[word]}} & octave_read_data[32 * word +: 32]);
                end
                state_next  = ACCESS_IDLE;
            end
            ACCESS_CLIENT: begin
                if (sample_hit) begin
                    finish        = 1'b1;
                    finish_data   = sample_value[31:0];
                    state_next    = ACCESS_IDLE;
                    snapshot_load = !read_select[CLIENT_FREQ];
                    snapshot_next = {{16{sample_signed & sample_value[47]}}, sample_value[47:32]};
                end
            end
            ACCESS_TERMS: begin
                if (terms_wait) begin
                    finish      = 1'b1;
                    finish_data = terms_value;
                    state_next  = ACCESS_IDLE;
                end
            end
            ACCESS_OCTAVE: begin
                if (octave_read_done) begin
                    finish       = 1'b1;
                    finish_error = octave_read_error;
                    finish_data  = octave_read_data[31:0];
                    state_next   = ACCESS_IDLE;
                end
            end
            default: begin
                if (capture_read_done) begin
                    finish      = 1'b1;
                    finish_data = capture_read_data;
                    state_next  = ACCESS_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state         <= ACCESS_IDLE;
            terms_wait           <= 1'b0;
            sample_hit           <= 1'b0;
            access_done          <= 1'b0;
            octave_read_request  <= 1'b0;
            capture_read_request <= 1'b0;
        end else begin
            access_state         <= state_next;
            terms_wait           <= access_state == ACCESS_TERMS && !terms_wait;
            sample_hit           <= access_state == ACCESS_CLIENT && !sample_hit && client_hit;
            access_done          <= finish;
            octave_read_request  <= octave_request_next;
            capture_read_request <= capture_request_next;
        end
    end

    // Read selection, loaded as an access starts, and the sampled per-client
    // value; no reset, since neither is used before it is loaded.
    always_ff @(posedge clk) begin
        if (access_start) begin
            read_select <= 16'd1 << register_index;
            read_client <= target_client;
            read_word   <= 6'd1 << octave_word;
        end
        if (access_state == ACCESS_CLIENT) begin
            sample_value  <= client_value;
            sample_signed <= client_signed;
        end
    end

    // Response words, no reset
    always_ff @(posedge clk) begin
        if (finish) begin
            access_error <= finish_error;
            access_rdata <= finish_data;
        end
    end

    // -------------------------------------------------------------------------
    // Snapshot register
    // -------------------------------------------------------------------------

    assign config_write[6] = snapshot_load;

    always_ff @(posedge config_clock[6] or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= 32'd0;
        end else begin
            snapshot <= snapshot_next;
        end
    end

endmodule
