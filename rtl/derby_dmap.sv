// =============================================================================
// derby_dmap.sv : SONET/SDH-over-OTN demapper top level
// =============================================================================

module derby_dmap #(
    parameter int CLIENTS = 12
) (
    input  logic         clk_core,
    input  logic         clk_reg,
    input  logic         rst_core_n,
    input  logic         rst_reg_n,
    input  logic         dfr_valid,
    input  logic [63:0]  dfr_data,
    output logic         dfr_ready,
    input  logic [47:0]  ref_phase,
    output logic [3:0]   ref_slot,
    output logic         fw_valid,
    output logic [3:0]   fw_client,
    output logic [31:0]  fw_word,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic         reg_err,
    output logic [31:0]  reg_rdata,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // -------------------------------------------------------------------------
    // Resets and test controls
    // -------------------------------------------------------------------------

    logic core_reset_n;
    logic reg_reset_n;
    logic test_enable;

    dmap_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    dmap_reset_sync u_reg_reset_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_reset_n)
    );

    assign test_enable = scan_en | test_mode;

    // The flow stitches the scan chains and drives these outputs.
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Port input registers
    // -------------------------------------------------------------------------

    logic [47:0] reference_phase;
    logic        request_in;
    logic        write_in;
    logic [15:0] address_in;
    logic [31:0] data_in;

    always_ff @(posedge clk_core) begin
        reference_phase <= ref_phase;
    end

    always_ff @(posedge clk_reg or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            request_in <= 1'b0;
        end else begin
            request_in <= reg_req;
        end
    end

    always_ff @(posedge clk_reg) begin
        write_in   <= reg_we;
        address_in <= reg_addr;
        data_in    <= reg_wdata;
    end

    // -------------------------------------------------------------------------
    // Update schedule
    // -------------------------------------------------------------------------

    logic [3:0]         slot_counter;
    logic               slot_valid;
    logic [3:0]         slot_client;
    logic [CLIENTS-1:0] slot_select;

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slot_counter <= 4'd0;
            ref_slot     <= 4'd0;
            slot_valid   <= 1'b0;
            slot_client  <= 4'd0;
            slot_select  <= '0;
        end else begin
            if (slot_counter == 4'(CLIENTS - 1)) begin
                slot_counter <= 4'd0;
            end else begin
                slot_counter <= slot_counter + 4'd1;
            end
            ref_slot    <= slot_counter;
            slot_valid  <= 1'b1;
            slot_client <= slot_counter;
            slot_select <= CLIENTS'(1) << slot_counter;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration, commands and status
    // -------------------------------------------------------------------------

    logic [CLIENTS-1:0] client_enable;
    logic [5:0]         gain_proportional;
    logic [5:0]         gain_integral;
    logic [31:0]        freq_init;
    logic [31:0]        tone_step;
    logic [5:0]         octave_shift;
    logic [5:0]         capture_shift;
    logic [5:0]         correlator_shift;
    logic               freeze;
    logic [32:0]        frame_preset;
    logic               meas_start;
    logic               meas_stop;
    logic               octave_clear;
    logic               capture_arm;
    logic               frame_load;
    logic [1:0]         meas_state;
    logic               meas_busy;
    logic [31:0]        corr_cycles;
    logic               octave_clearing;
    logic               octave_frozen;
    logic [32:0]        frame_count;
    logic               capture_armed;
    logic               capture_running;
    logic               capture_done;

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------

    logic [CLIENTS-1:0][47:0] counts;
    logic [15:0]              bypass_bytes;

    dmap_ingress #(
        .CLIENTS (CLIENTS)
    ) u_ingress (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .test_enable  (test_enable),
        .dfr_valid    (dfr_valid),
        .dfr_client   (dfr_data[63:60]),
        .dfr_bytes    (dfr_data[15:0]),
        .dfr_ready    (dfr_ready),
        .slot_client  (slot_client),
        .counts       (counts),
        .bypass_bytes (bypass_bytes)
    );

    // -------------------------------------------------------------------------
    // DPLL
    // -------------------------------------------------------------------------

    logic [3:0]  lookahead_client;
    logic [47:0] lookahead_base;
    logic        update_valid;
    logic [3:0]  update_client;
    logic [31:0] update_step;
    logic        context_valid;
    logic [3:0]  context_client;
    logic [47:0] context_count;
    logic [47:0] context_phase;
    logic [47:0] context_integ;
    logic [31:0] context_freq;

    dmap_dpll #(
        .CLIENTS (CLIENTS)
    ) u_dpll (
        .clk                    (clk_core),
        .rst_n                  (core_reset_n),
        .test_enable            (test_enable),
        .slot_valid             (slot_valid),
        .slot_client            (slot_client),
        .slot_select            (slot_select),
        .counts                 (counts),
        .bypass_bytes           (bypass_bytes),
        .client_enable          (client_enable),
        .gain_proportional      (gain_proportional),
        .gain_integral          (gain_integral),
        .freq_init              (freq_init),
        .fw_valid               (fw_valid),
        .fw_client              (fw_client),
        .fw_word                (fw_word),
        .lookahead_client       (lookahead_client),
        .lookahead_base         (lookahead_base),
        .update_valid           (update_valid),
        .update_client          (update_client),
        .update_step            (update_step),
        .context_valid          (context_valid),
        .context_client         (context_client),
        .context_count          (context_count),
        .context_phase          (context_phase),
        .context_integ          (context_integ),
        .context_freq           (context_freq)
    );

    // -------------------------------------------------------------------------
    // TIE and sample streams
    // -------------------------------------------------------------------------

    logic        sample_valid;
    logic [3:0]  sample_client;
    logic [15:0] sample_octave;
    logic [31:0] sample_capture;
    logic [23:0] sample_correlator;
    logic        origin_valid;
    logic [3:0]  origin_client;
    logic [47:0] origin_value;
    logic        tie_valid;
    logic [3:0]  tie_client;
    logic [47:0] tie_value;

    dmap_tie #(
        .CLIENTS (CLIENTS)
    ) u_tie (
        .clk                    (clk_core),
        .rst_n                  (core_reset_n),
        .test_enable            (test_enable),
        .reference_phase        (reference_phase),
        .lookahead_client       (lookahead_client),
        .lookahead_base         (lookahead_base),
        .update_valid           (update_valid),
        .update_client          (update_client),
        .update_step            (update_step),
        .meas_start             (meas_start),
        .octave_shift           (octave_shift),
        .capture_shift          (capture_shift),
        .correlator_shift       (correlator_shift),
        .sample_valid           (sample_valid),
        .sample_client          (sample_client),
        .sample_octave          (sample_octave),
        .sample_capture         (sample_capture),
        .sample_correlator      (sample_correlator),
        .origin_valid           (origin_valid),
        .origin_client          (origin_client),
        .origin_value           (origin_value),
        .tie_valid              (tie_valid),
        .tie_client             (tie_client),
        .tie_value              (tie_value)
    );

    // -------------------------------------------------------------------------
    // Tone and correlator
    // -------------------------------------------------------------------------

    logic        tone_wrap;
    logic [15:0] sine;
    logic [15:0] cosine;
    logic        accum_valid;
    logic [3:0]  accum_client;
    logic [47:0] accum_i;
    logic [47:0] accum_q;

    dmap_tone u_tone (
        .clk       (clk_core),
        .rst_n     (core_reset_n),
        .tone_step (tone_step),
        .tone_wrap (tone_wrap),
        .sine      (sine),
        .cosine    (cosine)
    );

    dmap_correlator #(
        .CLIENTS (CLIENTS)
    ) u_correlator (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .test_enable   (test_enable),
        .meas_start    (meas_start),
        .meas_stop     (meas_stop),
        .tone_wrap     (tone_wrap),
        .sine          (sine),
        .cosine        (cosine),
        .sample_valid  (sample_valid),
        .sample_client (sample_client),
        .sample_value  (sample_correlator),
        .meas_state    (meas_state),
        .meas_busy     (meas_busy),
        .corr_cycles   (corr_cycles),
        .accum_valid   (accum_valid),
        .accum_client  (accum_client),
        .accum_i       (accum_i),
        .accum_q       (accum_q)
    );

    // -------------------------------------------------------------------------
    // Octave engine and capture
    // -------------------------------------------------------------------------

    logic         octave_read_request;
    logic [8:0]   octave_read_entry;
    logic         octave_read_done;
    logic         octave_read_error;
    logic [191:0] octave_read_data;
    logic [4:0]   terms_level;
    logic [31:0]  terms_value;
    logic         capture_read_request;
    logic [3:0]   capture_read_client;
    logic [6:0]   capture_read_index;
    logic         capture_read_done;
    logic [31:0]  capture_read_data;

    dmap_octave #(
        .CLIENTS (CLIENTS)
    ) u_octave (
        .clk                (clk_core),
        .rst_n              (core_reset_n),
        .test_enable        (test_enable),
        .sample_valid       (sample_valid),
        .sample_client      (sample_client),
        .sample_value       (sample_octave),
        .freeze             (freeze),
        .clear_command      (octave_clear),
        .frame_load_command (frame_load),
        .frame_preset       (frame_preset),
        .frame_count        (frame_count),
        .clearing           (octave_clearing),
        .frozen             (octave_frozen),
        .host_read_request  (octave_read_request),
        .host_read_entry    (octave_read_entry),
        .host_read_done     (octave_read_done),
        .host_read_error    (octave_read_error),
        .host_read_data     (octave_read_data),
        .terms_level        (terms_level),
        .terms_value        (terms_value)
    );

    dmap_capture #(
        .CLIENTS (CLIENTS)
    ) u_capture (
        .clk               (clk_core),
        .rst_n             (core_reset_n),
        .test_enable       (test_enable),
        .sample_valid      (sample_valid),
        .sample_client     (sample_client),
        .sample_value      (sample_capture),
        .arm_command       (capture_arm),
        .armed             (capture_armed),
        .running           (capture_running),
        .done              (capture_done),
        .host_read_request (capture_read_request),
        .host_read_client  (capture_read_client),
        .host_read_index   (capture_read_index),
        .host_read_done    (capture_read_done),
        .host_read_data    (capture_read_data)
    );

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    logic        access_start;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_data;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_rdata;

    dmap_reg_bridge u_bridge (
        .clk_reg        (clk_reg),
        .reg_reset_n    (reg_reset_n),
        .request_in     (request_in),
        .write_in       (write_in),
        .address_in     (address_in),
        .data_in        (data_in),
        .reg_ack        (reg_ack),
        .reg_err        (reg_err),
        .reg_rdata      (reg_rdata),
        .clk_core       (clk_core),
        .core_reset_n   (core_reset_n),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    dmap_reg_file #(
        .CLIENTS (CLIENTS)
    ) u_reg_file (
        .clk                  (clk_core),
        .rst_n                (core_reset_n),
        .test_enable          (test_enable),
        .access_start         (access_start),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_data          (access_data),
        .access_done          (access_done),
        .access_error         (access_error),
        .access_rdata         (access_rdata),
        .client_enable        (client_enable),
        .gain_proportional    (gain_proportional),
        .gain_integral        (gain_integral),
        .freq_init            (freq_init),
        .tone_step            (tone_step),
        .octave_shift         (octave_shift),
        .capture_shift        (capture_shift),
        .correlator_shift     (correlator_shift),
        .freeze               (freeze),
        .frame_preset         (frame_preset),
        .meas_start           (meas_start),
        .meas_stop            (meas_stop),
        .octave_clear         (octave_clear),
        .capture_arm          (capture_arm),
        .frame_load           (frame_load),
        .meas_state           (meas_state),
        .meas_busy            (meas_busy),
        .corr_cycles          (corr_cycles),
        .octave_clearing      (octave_clearing),
        .octave_frozen        (octave_frozen),
        .frame_count          (frame_count),
        .capture_armed        (capture_armed),
        .capture_running      (capture_running),
        .capture_done         (capture_done),
        .context_valid        (context_valid),
        .context_client       (context_client),
        .context_count        (context_count),
        .context_phase        (context_phase),
        .context_integ        (context_integ),
        .context_freq         (context_freq),
        .origin_valid         (origin_valid),
        .origin_client        (origin_client),
        .origin_value         (origin_value),
        .tie_valid            (tie_valid),
        .tie_client           (tie_client),
        .tie_value            (tie_value),
        .accum_valid          (accum_valid),
        .accum_client         (accum_client),
        .accum_i              (accum_i),
        .accum_q              (accum_q),
        .octave_read_request  (octave_read_request),
        .octave_read_entry    (octave_read_entry),
        .octave_read_done     (octave_read_done),
        .octave_read_error    (octave_read_error),
        .octave_read_data     (octave_read_data),
        .terms_level          (terms_level),
        .terms_value          (terms_value),
        .capture_read_request (capture_read_request),
        .capture_read_client  (capture_read_client),
        .capture_read_index   (capture_read_index),
        .capture_read_done    (capture_read_done),
        .capture_read_data    (capture_read_data)
    );

endmodule
