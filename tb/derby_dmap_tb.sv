// =============================================================================
// derby_dmap_tb.sv : self-checking testbench of derby_dmap
// =============================================================================
`timescale 1ns / 1ps

module derby_dmap_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int      CLIENTS      = 12;
  localparam longint  MASK32       = 64'hFFFF_FFFF;
  localparam longint  MASK48       = 64'hFFFF_FFFF_FFFF;
  localparam int      BYTES        = 200;
  localparam longint  LOCK_WORD    = 64'd200 << 24;
  localparam real     REG_PERIOD   = 20.0;
  localparam real     REG_PHASE    = 3.219;

  // register map
  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_CLIENT_EN       = 16'h0001;
  localparam logic [15:0] A_LOOP_GAIN       = 16'h0002;
  localparam logic [15:0] A_FREQ_INIT       = 16'h0003;
  localparam logic [15:0] A_TONE_STEP       = 16'h0004;
  localparam logic [15:0] A_SCALE           = 16'h0005;
  localparam logic [15:0] A_COMMAND         = 16'h0006;
  localparam logic [15:0] A_STATUS          = 16'h0007;
  localparam logic [15:0] A_OCT_CTRL        = 16'h0008;
  localparam logic [15:0] A_FRAME_LO        = 16'h0009;
  localparam logic [15:0] A_FRAME_HI        = 16'h000A;
  localparam logic [15:0] A_PRESET_LO       = 16'h000B;
  localparam logic [15:0] A_PRESET_HI       = 16'h000C;
  localparam logic [15:0] A_CORR_CYCLES     = 16'h000D;
  localparam logic [15:0] A_SNAPSHOT_HI     = 16'h000E;
  localparam logic [15:0] A_OCT_TERMS       = 16'h0200;
  localparam logic [15:0] A_OCTAVE          = 16'h1000;
  localparam logic [15:0] A_CAPTURE         = 16'h2000;
  localparam logic [31:0] ID_VALUE          = {16'h444D, 8'h01, 8'(CLIENTS)};

  logic [15:0] refused_reads [] = '{16'h000F, 16'h0010, 16'h00FF, 16'h010F, 16'h01BF, 16'h01FF, 16'h0220,
                                    16'h0300, 16'h0FFF, 16'h1006, 16'h1007, 16'h1FFF, 16'h2800, 16'h3000,
                                    16'h8000, 16'hFFFF};
  logic [15:0] refused_writes [] = '{A_ID, A_STATUS, A_FRAME_LO, A_FRAME_HI, A_CORR_CYCLES, A_SNAPSHOT_HI,
                                     16'h0100, 16'h0103, 16'h010C, 16'h01BE, 16'h01C0, 16'h01FE, 16'h0200,
                                     16'h021F, 16'h1000, 16'h1005, 16'h2000, 16'h27FF, 16'h000F, 16'h0300,
                                     16'hFFFF};
  logic [15:0] high_addresses [] = '{16'h0101, 16'h0133, 16'h0175, 16'h0197, 16'h01AB, 16'h01B9, 16'h01BE,
                                     16'h000E, 16'h000A};

  localparam int R_W      = 0;
  localparam int R_PHASE  = 2;
  localparam int R_INTEG  = 4;
  localparam int R_I      = 6;
  localparam int R_Q      = 8;
  localparam int R_ORIGIN = 10;
  localparam int R_FREQ   = 12;
  localparam int R_TIE    = 13;

  localparam logic [31:0] CMD_START     = 32'h01;
  localparam logic [31:0] CMD_STOP      = 32'h02;
  localparam logic [31:0] CMD_OCT_CLEAR = 32'h04;
  localparam logic [31:0] CMD_CAP_ARM   = 32'h08;
  localparam logic [31:0] CMD_LOAD      = 32'h10;

  localparam logic [31:0] ST_BUSY     = 32'h004;
  localparam logic [31:0] ST_CLEARING = 32'h010;
  localparam logic [31:0] ST_FROZEN   = 32'h020;
  localparam logic [31:0] ST_CAP_ARM  = 32'h100;
  localparam logic [31:0] ST_CAP_RUN  = 32'h200;
  localparam logic [31:0] ST_CAP_DONE = 32'h400;

  // parameter file layout, shared with the vector generator
  localparam int P_MAGIC         = 0;
  localparam int P_LOOP_GAIN     = 2;
  localparam int P_SCALE         = 3;
  localparam int P_FREQ_INIT     = 4;
  localparam int P_SEGMENTS      = 5;
  localparam int P_SEGMENT_TABLE = 6;
  localparam int P_OFFSET        = 56;
  localparam int P_AMPLITUDE     = 72;
  localparam int P_TONE_PHASE    = 88;
  localparam int P_TEST          = 104;
  localparam longint MAGIC       = 64'hD3A9_0001;

  localparam int K_NOISE = 1;
  localparam int K_TONE = 2;
  localparam int K_CONSTANT = 3;
  localparam int K_PER_CLIENT = 4;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        dfr_valid = 1'b0;
  logic [63:0] dfr_data = '0;
  wire         dfr_ready;
  logic [47:0] ref_phase = '0;
  wire  [3:0]  ref_slot;
  wire         fw_valid;
  wire  [3:0]  fw_client;
  wire  [31:0] fw_word;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire         reg_err;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  derby_dmap dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .dfr_valid (dfr_valid),
    .dfr_data  (dfr_data),
    .dfr_ready (dfr_ready),
    .ref_phase (ref_phase),
    .ref_slot  (ref_slot),
    .fw_valid  (fw_valid),
    .fw_client (fw_client),
    .fw_word   (fw_word),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [63:0] params  [0:255];
  logic [31:0] vec32   [0:16383];
  logic [47:0] vec48   [0:4095];
  logic [19:0] records [0:16383];
  logic [15:0] sine    [0:4095];
  logic [31:0] loss_fw [0:1023];

  string test_name = "workload";
  int    seed = 1;

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  int checks = 0;
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, reason);
  endfunction

  function automatic void check(bit ok, string reason);
    checks++;
    if (!ok)
      fail(reason);
  endfunction

  task automatic finish_run();
    if (failures == 0 && checks > 0) begin
      $display("checks %0d in %0.1f us", checks, $realtime / 1000.0);
      $display("BENCH PASS");
    end else if (failures == 0) begin
      $display("BENCH FAIL no check ran");
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Arithmetic of the formats
  // ---------------------------------------------------------------------------
  function automatic longint signed48(longint value);
    value = value & MASK48;
    return value[47] ? value - (64'sd1 <<< 48) : value;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint low;
    longint high;
    low = -(64'sd1 <<< (bits - 1));
    high = (64'sd1 <<< (bits - 1)) - 1;
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint scale_tie(longint tie, int shift, int bits);
    return saturate(tie >>> shift, bits);
  endfunction

  function automatic longint unsigned hash32(longint unsigned x);
    x = x & MASK32;
    x = x ^ (x >> 16);
    x = (x * 64'h7FEB352D) & MASK32;
    x = x ^ (x >> 15);
    x = (x * 64'h846CA68B) & MASK32;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic longint unsigned hash64(longint unsigned key);
    key = key & MASK32;
    return hash32(key) | (hash32(key ^ 64'h9E3779B9) << 32);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed on absolute times, so 4000 core cycles span exactly 1739
  // register cycles and the bridge latency repeats with that period. The
  // generated octave and tone candidates rely on it.
  real core_period = 8.695;

  initial begin : core_clock
    longint half;
    real    next;
    void'($value$plusargs("period_ns=%f", core_period));
    half = 0;
    forever begin
      half++;
      next = half * core_period / 2.0;
      #(next - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : register_clock
    #(REG_PHASE);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Core edge count
  // ---------------------------------------------------------------------------
  // core_e counts the edges since the core left reset (edge 0), -1 in reset.
  int     core_e = -1;
  int     release_edges = 0;
  longint core_abs = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_edges = 0;
      core_e = -1;
    end else begin
      core_abs++;
      if (release_edges < 2) begin
        release_edges++;
        if (release_edges == 2)
          core_e = 0;
      end else begin
        core_e++;
      end
    end
  end

  task automatic wait_core_edge(int edge_number);
    while (core_e < edge_number)
      @(negedge clk_core);
  endtask

  function automatic int frame_edge(int frame, int client = 0, int delay = 0);
    return 1 + CLIENTS * frame + client + delay;
  endfunction

  task automatic wait_frame(int frame, int client = 0, int delay = 0);
    wait_core_edge(frame_edge(frame, client, delay));
  endtask

  // ---------------------------------------------------------------------------
  // TIE program of the timebase
  // ---------------------------------------------------------------------------
  function automatic longint program_value(int client, int frame);
    longint total;
    longint unsigned raw;
    int bits;
    int shift;
    longint first;
    longint last;
    longint kind;
    longint mask;
    longint a;
    longint b;
    int index;
    total = 0;
    for (int s = 0; s < int'(params[P_SEGMENTS]); s++) begin
      first = params[P_SEGMENT_TABLE + 6 * s];
      last  = params[P_SEGMENT_TABLE + 6 * s + 1];
      kind  = params[P_SEGMENT_TABLE + 6 * s + 2];
      mask  = params[P_SEGMENT_TABLE + 6 * s + 3];
      a     = params[P_SEGMENT_TABLE + 6 * s + 4];
      b     = params[P_SEGMENT_TABLE + 6 * s + 5];
      if (frame < first || frame >= last || !mask[client])
        continue;
      case (kind)
        K_NOISE: begin
          bits = int'(b & 255);
          shift = int'((b >> 8) & 255);
          raw = hash64(a + CLIENTS * frame + client) & ((64'd1 << bits) - 1);
          total += (longint'(raw) - (64'sd1 <<< (bits - 1))) <<< shift;
        end
        K_TONE: begin
          index = int'((CLIENTS * (frame - a) + client + params[P_TONE_PHASE + client]) & 4095);
          total += longint'(params[P_AMPLITUDE + client]) * longint'($signed(sine[index]));
        end
        K_CONSTANT: total += signed48(a);
        K_PER_CLIENT: total += signed48(params[P_AMPLITUDE + client]);
        default: ;
      endcase
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Deframer, timebase and frequency word monitor (core side)
  // ---------------------------------------------------------------------------
  // Inputs are driven and outputs sampled at the falling edge of clk_core, so
  // a value sampled after edge e is the one the block drove at edge e.
  typedef enum int {TRAFFIC_NONE, TRAFFIC_WORKLOAD, TRAFFIC_LOCK, TRAFFIC_RANDOM, TRAFFIC_INTEGRATOR} traffic_t;
  typedef enum int {TIMEBASE_ZERO, TIMEBASE_HASH, TIMEBASE_LOCK, TIMEBASE_FIXED} timebase_t;
  typedef enum int {WORDS_ANY, WORDS_WORKLOAD, WORDS_LOCK, WORDS_INTEGRATOR} words_t;

  traffic_t  traffic = TRAFFIC_NONE;
  timebase_t timebase = TIMEBASE_ZERO;
  words_t    words_mode = WORDS_ANY;
  int        turnaround = 2;

  longint    w_model [CLIENTS];
  int        first_word [CLIENTS];
  int        last_word [CLIENTS];
  int        slot_seen [0:15];
  int        slot_edge_of [CLIENTS];
  int        words_of [CLIENTS];
  bit        drove_valid = 1'b0;
  int        drove_client = 0;
  int        drove_bytes = 0;
  bit        ready_seen = 1'b0;
  int        workload_base = 0;
  int        workload_start = 0;
  int        workload_frames = 0;
  int        words_seen = 0;
  int        update_interval = 0;
  int        slot_to_fw = 0;
  int        interval_from = 1 << 30;
  int        random_rate = 100;
  int        first_record_client = -1;
  int        first_record_bytes = 0;
  int        hash_quiet = 0;
  longint    hash_key = 0;
  longint    fixed_reference [CLIENTS];
  logic [31:0] fw_history [CLIENTS][4];
  int        fw_history_edge [CLIENTS][4];

  // loss of records on one client
  int        loss_client = -1;
  int        loss_stop = 0;
  int        loss_resume = 0;
  int        loss_burst = 0;
  int        loss_burst_frames = 0;
  int        loss_burst_bytes = 0;
  int        loss_first = 0;
  int        loss_end = 0;
  int        loss_checked = 0;

  // integrator saturation on one client, with KI = 0 and FREQ_INIT at the top
  localparam int     SAT_CLIENT  = 5;
  localparam int     SAT_KP      = 16;
  localparam longint SAT_INIT    = MASK32;
  localparam int     SAT_UPDATES = 3;
  bit        sat_running = 1'b0;
  longint    sat_phase = 0;
  longint    sat_integ = 0;
  longint    sat_word = 0;
  int        sat_word_edge = -1;
  int        sat_hits = 0;
  int        sat_updates = 0;
  int        sat_checked = 0;

  // record accepted at edge e+1, for the lock regime
  function automatic int lock_bytes(int client, int frame);
    if (client == loss_client) begin
      if (frame >= loss_stop && frame < loss_resume)
        return -1;
      if (frame >= loss_burst && frame < loss_burst + loss_burst_frames)
        return loss_burst_bytes;
    end
    return BYTES;
  endfunction

  // Update of the enabled saturation client by the interface specification.
  // Returns 1 when I + s leaves the signed 48-bit range.
  function automatic bit integrator_update(longint w);
    longint error;
    longint proportional;
    longint sum;
    longint integ_next;
    longint total;
    longint word;
    error = signed48(((w & 64'hFF_FFFF) << 24) - sat_phase);
    proportional = error >>> SAT_KP;
    sum = sat_integ + error;
    integ_next = saturate(sum, 48);
    total = integ_next + proportional;
    word = total < 0 ? 0 : total > MASK32 ? MASK32 : total;
    if ((total > MASK32 && error > 0) || (total < 0 && error < 0))
      integ_next = sat_integ;
    $display("integrator update %0d: w %012h phase %012h integ %012h word %08h integ_next %012h", sat_updates,
             w & MASK48, sat_phase, sat_integ & MASK48, word, integ_next & MASK48);
    sat_updates++;
    sat_integ = integ_next;
    sat_phase = (sat_phase + word) & MASK48;
    sat_word = word;
    return sum != saturate(sum, 48);
  endfunction

  // Bytes still to come before the next update so that its error lies in the
  // top 2^24 of the signed 48-bit range. With I at FREQ_INIT, I + e then
  // overflows.
  function automatic int integrator_bytes(longint w);
    longint target_error;
    longint target_w;
    longint missing;
    target_error = (64'sd1 <<< 47) - (64'sd1 <<< 24) + ((-sat_phase) & 64'hFF_FFFF);
    target_w = ((sat_phase + target_error) & MASK48) >> 24;
    missing = (target_w - w) & 64'hFF_FFFF;
    return int'(missing > 65535 ? 65535 : missing);
  endfunction

  function automatic void core_reset_model();
    for (int c = 0; c < CLIENTS; c++) begin
      w_model[c] = 0;
      first_word[c] = -1;
      last_word[c] = -1;
      for (int i = 0; i < 4; i++) begin
        fw_history[c][i] = 'x;
        fw_history_edge[c][i] = -1;
      end
    end
    for (int i = 0; i < 16; i++)
      slot_seen[i] = 0;
    drove_valid = 1'b0;
  endfunction

  initial core_reset_model();

  always @(negedge rst_core_n) core_reset_model();

  always @(negedge clk_core) begin : core_side
    int e;
    int slot;
    int client;
    int frame;
    int k;
    int bytes;
    longint value;
    e = core_e;

    // records accepted at this edge
    if (e >= 1 && drove_valid && ready_seen && drove_client < CLIENTS)
      w_model[drove_client] = (w_model[drove_client] + drove_bytes) & MASK48;
    drove_valid = 1'b0;

    // outputs held in reset; test mode moves the release, so the run that
    // sets it checks the reset outputs itself
    if (test_mode === 1'b1) begin
      ready_seen = 1'b0;
    end else if (e <= 0) begin
      if (rst_core_n === 1'b0 || e == 0) begin
        check(dfr_ready === 1'b0, "dfr_ready high while the core is in reset");
        check(fw_valid === 1'b0, "fw_valid high while the core is in reset");
        check(ref_slot === 4'd0, "ref_slot not 0 while the core is in reset");
      end
      ready_seen = 1'b0;
    end else begin
      check(dfr_ready === 1'b1, $sformatf("dfr_ready low at core edge %0d", e));
      ready_seen = dfr_ready === 1'b1;

      // slot schedule
      slot = (e - 1) % CLIENTS;
      if (ref_slot !== 4'(slot))
        check(1'b0, $sformatf("ref_slot %0d at core edge %0d, expected %0d", ref_slot, e, slot));
      if (e == 1 || slot_seen[(e - 1) & 15] != int'(ref_slot))
        slot_edge_of[ref_slot] = e;
      slot_seen[e & 15] = int'(ref_slot);

      // frequency words
      if (fw_valid === 1'b1) begin
        k = e - 5;
        client = (k - 1) % CLIENTS;
        frame = (k - 1) / CLIENTS;
        if (k < 1 || fw_client !== 4'(client)) begin
          check(1'b0, $sformatf("frequency word for client %0d at core edge %0d, slot schedule gives client %0d",
                                fw_client, e, client));
        end else begin
          if (last_word[client] >= 0 && e >= interval_from && e - last_word[client] > update_interval)
            update_interval = e - last_word[client];
          if (words_mode == WORDS_LOCK && last_word[client] >= 0)
            check(e - last_word[client] == CLIENTS, $sformatf("client %0d words %0d cycles apart", client,
                                                              e - last_word[client]));
          if (first_word[client] < 0)
            first_word[client] = e;
          last_word[client] = e;
          words_of[client]++;
          for (int i = 3; i > 0; i--) begin
            fw_history[client][i] = fw_history[client][i - 1];
            fw_history_edge[client][i] = fw_history_edge[client][i - 1];
          end
          fw_history[client][0] = fw_word;
          fw_history_edge[client][0] = e;
          words_seen++;
          if (e - slot_edge_of[client] > slot_to_fw)
            slot_to_fw = e - slot_edge_of[client];
          case (words_mode)
            WORDS_WORKLOAD: begin
              if (frame >= workload_start && frame < workload_start + workload_frames)
                check(fw_word === vec32[(frame - workload_start) * CLIENTS + client],
                      $sformatf("frame %0d client %0d frequency word %08h, model %08h", frame, client,
                                fw_word, vec32[(frame - workload_start) * CLIENTS + client]));
              else if (frame < workload_start)
                check(fw_word === 32'd0, $sformatf("frame %0d client %0d quiescent word %08h", frame, client, fw_word));
            end
            WORDS_INTEGRATOR: begin
              if (client != SAT_CLIENT) begin
                check(1'b0, $sformatf("word from client %0d, which is not enabled", client));
              end else if (!sat_running) begin
                check(fw_word === 32'(SAT_INIT), $sformatf("first word %08h, FREQ_INIT %08h", fw_word,
                                                           32'(SAT_INIT)));
                sat_phase = SAT_INIT;
                sat_integ = SAT_INIT;
                sat_running = 1'b1;
              end else begin
                check(e == sat_word_edge && fw_word === 32'(sat_word),
                      $sformatf("integrator word %08h at edge %0d, model %08h at edge %0d", fw_word, e, sat_word,
                                sat_word_edge));
                sat_checked++;
              end
            end
            WORDS_LOCK: begin
              if (client == loss_client && frame >= loss_first && frame < loss_end) begin
                check(fw_word === loss_fw[frame - loss_first],
                      $sformatf("recovery frame %0d client %0d word %08h, model %08h", frame, client, fw_word,
                                loss_fw[frame - loss_first]));
                loss_checked++;
              end else if (client != loss_client || frame < loss_first) begin
                check(fw_word === 32'(LOCK_WORD),
                      $sformatf("frame %0d client %0d word %08h, locked word %08h", frame, client, fw_word,
                                32'(LOCK_WORD)));
              end
            end
            default: ;
          endcase
        end
      end

      // timebase: reference of the client ref_slot named two edges ago
      value = 0;
      if (e - turnaround >= 1) begin
        client = slot_seen[(e - turnaround) & 15];
        frame = (e - turnaround - 1) / CLIENTS;
        case (timebase)
          TIMEBASE_HASH: value = frame < hash_quiet ? 0 : hash64(hash_key + CLIENTS * frame + client);
          TIMEBASE_LOCK:
            value = (((w_model[client] + BYTES) & 64'hFF_FFFF) << 24) - params[P_OFFSET + client]
                    - program_value(client, frame);
          TIMEBASE_FIXED: value = fixed_reference[client];
          default: value = 0;
        endcase
      end
      ref_phase <= 48'(value);

      // deframer: record for acceptance at edge e + 1
      dfr_valid <= 1'b0;
      dfr_data <= hash64(core_abs) << 16;
      case (traffic)
        TRAFFIC_WORKLOAD: begin
          if (e + 1 >= workload_base && e + 1 < workload_base + workload_frames * CLIENTS) begin
            client = int'(records[e + 1 - workload_base][19:16]);
            bytes = int'(records[e + 1 - workload_base][15:0]);
            drive_record(client, bytes);
          end
        end
        TRAFFIC_LOCK: begin
          client = (e + 4) % CLIENTS;
          frame = (e + 4) / CLIENTS;
          if (first_word[client] >= 0 && e >= first_word[client] + 1) begin
            bytes = lock_bytes(client, frame);
            if (bytes >= 0)
              drive_record(client, bytes);
          end
        end
        TRAFFIC_NONE: begin
          if (e == 1 && first_record_client >= 0)
            drive_record(first_record_client, first_record_bytes);
        end
        TRAFFIC_RANDOM: begin
          if ($urandom_range(99) < random_rate)
            drive_record(int'($urandom_range(15)), int'($urandom_range(400)));
        end
        TRAFFIC_INTEGRATOR: begin
          if (sat_running && slot == SAT_CLIENT) begin
            sat_hits += int'(integrator_update(w_model[SAT_CLIENT]));
            sat_word_edge = e + 5;
          end
          if (sat_running && sat_hits < SAT_UPDATES) begin
            bytes = integrator_bytes(w_model[SAT_CLIENT]);
            if (bytes > 0)
              drive_record(SAT_CLIENT, bytes);
          end
        end
        default: ;
      endcase
    end
  end

  task automatic drive_record(int client, int bytes);
    logic [63:0] data;
    data = hash64(core_abs * 7 + 3) | (hash64(core_abs * 5 + 1) << 32);
    data[63:60] = 4'(client);
    data[15:0] = 16'(bytes);
    dfr_valid <= 1'b1;
    dfr_data <= data;
    drove_valid = 1'b1;
    drove_client = client;
    drove_bytes = bytes;
  endtask

  // ---------------------------------------------------------------------------
  // Host on the register port
  // ---------------------------------------------------------------------------
  // Requests are driven and acknowledges sampled at the falling edge of
  // clk_reg. A monitor just after each rising edge flags any reg_ack that no
  // request waits for, and any reg_ack longer than one cycle.
  bit     host_waiting = 1'b0;
  bit     ack_before = 1'b0;
  int     last_latency = 0;
  bit     last_err = 1'b0;
  bit     last_acked = 1'b0;

  // An access that the register reset overtakes gets no reg_ack.
  always @(negedge rst_reg_n) host_waiting = 1'b0;

  always @(posedge clk_reg) begin : bridge_monitor
    #1;
    if (rst_reg_n === 1'b1 || reg_ack === 1'b1) begin
      if (reg_ack === 1'b1 && !host_waiting)
        check(1'b0, "reg_ack with no request outstanding");
      if (reg_ack === 1'b1 && ack_before)
        check(1'b0, "reg_ack high for more than one cycle");
    end
    if (rst_reg_n === 1'b0 && reg_ack !== 1'b0)
      check(1'b0, "reg_ack not low in register reset");
    ack_before = reg_ack === 1'b1;
  end

  // host_chain: the next access follows at the acknowledge, with reg_req
  // kept high. host_slow: reg_req is lowered one cycle after the acknowledge,
  // the latest the bridge allows.
  bit host_chain = 1'b0;
  bit host_slow = 1'b0;
  bit chained = 1'b0;
  int last_request_edge = 0;
  int last_ack_edge = 0;

  // core edge count at each clk_reg edge, and the clk_reg edges before the
  // last request and its acknowledge
  int reg_edges = 0;
  int core_at_reg [64];
  int request_reg_edge = 0;
  int ack_reg_edge = 0;

  always @(posedge clk_reg) begin : register_edges
    reg_edges++;
    core_at_reg[reg_edges % 64] = core_e;
  end

  // One process drives every access; the tasks below hand it an operation
  // and wait for it, which keeps the code at each call small.
  typedef enum int {OP_RAW, OP_WRITE, OP_READ, OP_EXPECT, OP_REFUSED} host_op_t;
  host_op_t    op_kind = OP_RAW;
  bit          op_go = 1'b0;
  bit          op_we = 1'b0;
  logic [15:0] op_addr = '0;
  logic [31:0] op_wdata = '0;
  logic [31:0] op_mask = '0;
  logic [31:0] op_rdata = '0;
  int          op_limit = 64;
  string       op_what = "";

  function automatic bit waits_for_memory(logic [15:0] addr);
    return addr >= A_CAPTURE || (addr >= A_OCTAVE && addr[2:0] == 3'd0);
  endfunction

  initial begin : host
    int cycles;
    forever begin
      wait (op_go);
      if (!chained)
        @(negedge clk_reg);
      chained = 1'b0;
      last_request_edge = core_e;
      request_reg_edge = reg_edges;
      reg_req <= 1'b1;
      reg_we <= op_we;
      reg_addr <= op_addr;
      reg_wdata <= op_wdata;
      host_waiting = 1'b1;
      cycles = 0;
      last_acked = 1'b0;
      last_err = 1'b0;
      op_rdata = 'x;
      while (cycles < op_limit) begin
        @(negedge clk_reg);
        cycles++;
        if (rst_reg_n !== 1'b1)
          break;
        if (reg_ack === 1'b1) begin
          last_ack_edge = core_e;
          ack_reg_edge = reg_edges;
          last_acked = 1'b1;
          last_err = reg_err;
          op_rdata = reg_rdata;
          break;
        end
      end
      host_waiting = 1'b0;
      last_latency = cycles;
      if (last_acked && host_chain) begin
        chained = 1'b1;
      end else begin
        if (last_acked && host_slow)
          @(negedge clk_reg);
        reg_req <= 1'b0;
        reg_we <= 1'b0;
        reg_addr <= 16'(hash32(cycles));
        reg_wdata <= 32'(hash32(cycles + 1));
      end

      // outcome
      case (op_kind)
        OP_WRITE, OP_READ, OP_EXPECT: begin
          check(last_acked, $sformatf("%s of %04h not acknowledged", op_we ? "write" : "read", op_addr));
          check(!last_err, $sformatf("%s of %04h completed with reg_err", op_we ? "write" : "read", op_addr));
          check(last_latency <= (!op_we && waits_for_memory(op_addr) ? 48 : 16),
                $sformatf("%s of %04h took %0d cycles", op_we ? "write" : "read", op_addr, last_latency));
          if (op_kind == OP_EXPECT)
            check((op_rdata & op_mask) === (op_wdata & op_mask),
                  $sformatf("read %04h %s: %08h, expected %08h (mask %08h)", op_addr, op_what, op_rdata, op_wdata,
                            op_mask));
        end
        OP_REFUSED:
          check(last_acked && last_err, $sformatf("%s of %04h: acked %0d reg_err %0d, expected reg_err",
                                                  op_we ? "write" : "read", op_addr, last_acked, last_err));
        default: ;
      endcase
      op_go = 1'b0;
    end
  end

  task automatic host_run(host_op_t kind, bit we, logic [15:0] addr, logic [31:0] data, logic [31:0] mask = '0,
                          string what = "", int limit = 64);
    op_kind = kind;
    op_we = we;
    op_addr = addr;
    op_wdata = data;
    op_mask = mask;
    op_what = what;
    op_limit = limit;
    op_go = 1'b1;
    wait (!op_go);
  endtask

  // One access. The request is held until reg_ack or until the limit of
  // cycles has passed; acked tells which.
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, output bit acked,
                        input int limit = 64);
    host_run(OP_RAW, we, addr, wdata, '0, "", limit);
    rdata = op_rdata;
    err = last_err;
    acked = last_acked;
  endtask

  // Access that must complete normally within the specified time
  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    host_run(OP_WRITE, 1'b1, addr, data);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    host_run(OP_READ, 1'b0, addr, 32'h0);
    data = op_rdata;
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    host_run(OP_EXPECT, 1'b0, addr, expected, mask, what);
  endtask

  // Access that must complete with reg_err
  task automatic reg_refused(bit we, logic [15:0] addr, logic [31:0] data = 32'h0);
    host_run(OP_REFUSED, we, addr, data);
  endtask

  task automatic reg_read48(logic [15:0] lo, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(lo, low);
    reg_read(lo + 16'd1, high);
    value = (longint'(high) << 32) | longint'(low);
  endtask

  function automatic logic [15:0] client_reg(int client, int offset);
    return 16'h0100 + 16'(16 * client + offset);
  endfunction

  task automatic host_idle(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  // Core edges at which the last write may have taken effect. The request
  // level is a register behind the port flop of reg_req, since it must fall
  // between back-to-back requests, so it rises at the second clk_reg edge
  // after the request at the earliest; two clk_core flops follow before the
  // access. The acknowledge level rises no earlier than the write and passes
  // two clk_reg flops before the flop of reg_ack.
  function automatic void write_window(output int first, output int last);
    first = core_at_reg[(request_reg_edge + 2) % 64] + 3;
    last = core_at_reg[(ack_reg_edge - 2) % 64];
  endfunction

  // slot-0 edges after edge `after`, up to and including edge `upto`
  function automatic int frame_starts(int after, int upto);
    return (upto - 1) / CLIENTS - (after - 1) / CLIENTS;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(200.0);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    #(3.1);
    rst_core_n = 1'b1;
    wait_core_edge(1);
    // first requests only four register cycles after dfr_ready
    host_idle(6);
  endtask

  // ---------------------------------------------------------------------------
  // Checks through the register port
  // ---------------------------------------------------------------------------
  // FREQ read against the words the client sent while the read was open
  task automatic check_freq_read(int client);
    logic [31:0] data;
    int from;
    bit found;
    bit current;
    from = core_e;
    reg_read(client_reg(client, R_FREQ), data);
    found = 1'b0;
    current = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (fw_history_edge[client][i] > from) begin
        found |= fw_history[client][i] === data;
      end else if (fw_history_edge[client][i] >= 0 && !current) begin
        found |= fw_history[client][i] === data;
        current = 1'b1;
      end
    end
    if (!current)
      found |= data === 32'd0;
    check(found, $sformatf("client %0d FREQ %08h is no word sent while the read was open", client, data));
  endtask

  // W_LO read against the count before and after the read
  task automatic check_w_read(int client);
    logic [31:0] data;
    longint w_first;
    longint w_last;
    w_first = w_model[client];
    reg_read(client_reg(client, R_W), data);
    w_last = w_model[client];
    check(longint'(data) >= (w_first & MASK32) && longint'(data) <= (w_last & MASK32),
          $sformatf("client %0d W_LO %08h outside %08h..%08h", client, data, w_first, w_last));
  endtask

  // Capture samples against a table of y per frame (from table_first) and
  // client. The start frame is found from sample 0 of client 0 and must lie
  // in first_start..last_start, the frames after the CAP_ARM write.
  logic [31:0] capture_seen [CLIENTS][128];

  task automatic check_capture(int table_base, int table_first, int span, int first_start, int last_start,
                               int clients_step, int sample_step, string what, output int start);
    logic [31:0] data;
    int found;
    reg_read(A_CAPTURE, data);
    found = 0;
    start = -1;
    for (int j = 0; j + 128 <= span; j++)
      if (vec32[table_base + j * CLIENTS] === data) begin
        found++;
        start = j + table_first;
      end
    check(found == 1, $sformatf("%s: capture sample 0 of client 0 (%08h) matches %0d frames", what, data, found));
    if (found != 1)
      return;
    check(start >= first_start && start <= last_start,
          $sformatf("%s: capture starts at frame %0d, CAP_ARM gives %0d..%0d", what, start, first_start, last_start));
    capture_seen[0][0] = data;
    for (int c = 0; c < CLIENTS; c += clients_step)
      for (int j = (c == 0 ? 1 : 0); j < 128; j += sample_step) begin
        reg_read(A_CAPTURE + 16'(128 * c + j), data);
        capture_seen[c][j] = data;
        check(data === vec32[table_base + (start - table_first + j) * CLIENTS + c],
              $sformatf("%s: capture client %0d sample %0d %08h, model %08h", what, c, j, data,
                        vec32[table_base + (start - table_first + j) * CLIENTS + c]));
      end
  endtask

  // CAP_ARM; the capture starts in one of the frames returned
  task automatic arm_capture(output int first_start, output int last_start);
    reg_write(A_COMMAND, CMD_CAP_ARM);
    first_start = (last_request_edge - 1) / CLIENTS + 1;
    last_start = (last_ack_edge - 1) / CLIENTS + 1;
  endtask

  // STATUS until the capture is done: armed, running and done in that order,
  // done 128 frames after the start. With read_live, samples are read about
  // when they are written.
  int          live_count = 0;
  int          live_client [256];
  int          live_sample [256];
  logic [31:0] live_value [256];

  task automatic watch_capture(int first_start, int last_start, string what, input bit read_live = 1'b0);
    logic [31:0] data;
    int phase;
    int state;
    int polls;
    int client;
    int sample;
    int frame;
    phase = 0;
    polls = 0;
    live_count = 0;
    while (phase < 2 && polls < 400) begin
      reg_read(A_STATUS, data);
      polls++;
      frame = (last_ack_edge - 1) / CLIENTS;
      state = data[10:8] == 3'b001 ? 0 : data[10:8] == 3'b010 ? 1 : data[10:8] == 3'b100 ? 2 : -1;
      check(state >= phase, $sformatf("%s: capture status %03b after state %0d", what, data[10:8], phase));
      // STATUS may follow the frame start by the sample's pipeline, up to 8 edges
      if (state == 0)
        check(last_request_edge < frame_edge(last_start, 0, 8),
              $sformatf("%s: capture still armed at frame %0d", what, (last_request_edge - 1) / CLIENTS));
      if (state == 2)
        check(frame >= first_start + 128,
              $sformatf("%s: capture done at frame %0d, started at %0d or later", what, frame, first_start));
      if (state > phase)
        phase = state;
      for (int i = 0; i < 4 && phase == 1 && read_live && live_count < 256; i++) begin
        client = (core_e + 6) % CLIENTS;
        sample = (core_e + 6) / CLIENTS - (live_count % 2 == 0 ? first_start : last_start);
        if (sample >= 0 && sample < 128) begin
          reg_read(A_CAPTURE + 16'(128 * client + sample), data);
          live_client[live_count] = client;
          live_sample[live_count] = sample;
          live_value[live_count] = data;
          live_count++;
        end
      end
    end
    check(phase == 2, $sformatf("%s: capture not done", what));
    check(frame <= last_start + 131, $sformatf("%s: capture done only at frame %0d", what, frame));
  endtask

  // Core reset alone, released away from a clock edge; returns when the
  // register side may access the core again.
  task automatic core_reset_pulse(real length);
    @(negedge clk_core);
    #(1.3);
    rst_core_n = 1'b0;
    #(length);
    @(negedge clk_core);
    #(1.1);
    rst_core_n = 1'b1;
    wait_core_edge(1);
    host_idle(6);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint w;
    logic [31:0] data;
    int capture_frame;
    int round;
    int first_start;
    int last_start;
    int start;
    $readmemh("tb/vectors/workload_params.hex", params);
    $readmemh("tb/vectors/workload_records.hex", records);
    $readmemh("tb/vectors/workload_fw.hex", vec32);
    $readmemh("tb/vectors/workload_w.hex", vec48);
    check(params[P_MAGIC] == MAGIC, "workload parameters not read");
    workload_start = int'(params[P_TEST]);
    workload_frames = int'(params[P_TEST + 1]);
    hash_quiet = int'(params[P_TEST + 5]);
    hash_key = params[P_TEST + 6];
    capture_frame = int'(params[P_TEST + 7]);
    workload_base = frame_edge(workload_start, 0, 2);
    traffic = TRAFFIC_WORKLOAD;
    timebase = TIMEBASE_HASH;
    words_mode = WORDS_WORKLOAD;
    power_on();
    reg_write(A_LOOP_GAIN, 32'(params[P_TEST + 2]));
    reg_write(A_SCALE, 32'(params[P_TEST + 3]));
    reg_write(A_TONE_STEP, 32'(params[P_TEST + 4]));
    reg_write(A_COMMAND, CMD_START);
    check(core_e < frame_edge(hash_quiet - 1), "MEAS_START later than the quiet frames");
    reg_write(A_CLIENT_EN, 32'h0000_FFFF);
    interval_from = frame_edge(workload_start, 0, 5);

    // host traffic while records flow
    round = 0;
    while (core_e < frame_edge(capture_frame - 1)) begin
      check_freq_read(round % CLIENTS);
      check_w_read((round * 7) % CLIENTS);
      reg_read(A_STATUS, data);
      round++;
    end
    wait_frame(capture_frame);
    arm_capture(first_start, last_start);
    while (core_e < workload_base + workload_frames * CLIENTS + 64) begin
      check_freq_read(round % CLIENTS);
      check_w_read((round * 5) % CLIENTS);
      round++;
    end
    check(words_seen >= workload_frames * CLIENTS, $sformatf("only %0d frequency words", words_seen));
    for (int c = 0; c < CLIENTS; c++) begin
      reg_read48(client_reg(c, R_W), w);
      check((w & MASK48) == longint'(vec48[c]), $sformatf("client %0d W %012h, model %012h", c, w, vec48[c]));
    end

    // TIE per client, through the capture memory
    $readmemh("tb/vectors/workload_capture.hex", vec32);
    reg_expect(A_STATUS, ST_CAP_DONE, ST_CAP_DONE | ST_CAP_RUN | ST_CAP_ARM, "capture done");
    check_capture(0, capture_frame, int'(params[P_TEST + 8]), first_start, last_start, 1, 9, "workload", start);

    $display("FIGURE cycles %0d", core_e);
    $display("FIGURE update_interval_cycles %0d", update_interval);
    $display("FIGURE slot_to_fw_cycles %0d", slot_to_fw);
    check(update_interval == CLIENTS, $sformatf("update interval %0d cycles", update_interval));
    check(slot_to_fw == 5, $sformatf("slot to frequency word %0d cycles", slot_to_fw));
  endtask

  // ---------------------------------------------------------------------------
  // Locked regime
  // ---------------------------------------------------------------------------
  // Each client's records start in the frame after its first word, and the
  // timebase drives the phase the locked loop reaches less an offset and the
  // TIE program, so after MEAS_START every TIE equals the program.
  task automatic lock_setup(string file, bit freeze = 1'b0, bit start = 1'b1);
    $readmemh(file, params);
    $readmemh("tb/vectors/tone_table.hex", sine);
    check(params[P_MAGIC] == MAGIC, $sformatf("%s not read", file));
    traffic = TRAFFIC_LOCK;
    timebase = TIMEBASE_LOCK;
    words_mode = WORDS_LOCK;
    power_on();
    lock_configure(freeze, start, 10);
  endtask

  // The origins are loaded while the program is still 0.
  task automatic lock_configure(bit freeze, bit start, int enable_frame);
    if (params[P_LOOP_GAIN][32])
      reg_write(A_LOOP_GAIN, params[P_LOOP_GAIN][31:0]);
    reg_write(A_FREQ_INIT, params[P_FREQ_INIT][31:0]);
    reg_write(A_SCALE, params[P_SCALE][31:0]);
    if (freeze)
      reg_write(A_OCT_CTRL, 32'd1);
    wait_frame(enable_frame, 7);
    reg_write(A_CLIENT_EN, 32'h0000_FFFF);
    if (start) begin
      wait_frame(enable_frame + 20, 0, 20);
      reg_write(A_COMMAND, CMD_START);
    end
  endtask

  // Every client still sends a word each frame
  task automatic check_words_flowing(string what);
    for (int c = 0; c < CLIENTS; c++)
      check(last_word[c] >= 0 && core_e - last_word[c] <= CLIENTS,
            $sformatf("%s: client %0d sent its last word at edge %0d, now %0d", what, c, last_word[c], core_e));
  endtask

  function automatic longint test_word(int index);
    return longint'(params[P_TEST + index]);
  endfunction

  // ---------------------------------------------------------------------------
  // Run: recovery
  // ---------------------------------------------------------------------------
  task automatic run_recovery();
    longint value;
    longint expected;
    $readmemh("tb/vectors/loss_fw.hex", loss_fw);
    $readmemh("tb/vectors/loss_params.hex", params);
    loss_client = int'(test_word(0));
    loss_stop = int'(test_word(1));
    loss_resume = int'(test_word(2));
    loss_burst = int'(test_word(3));
    loss_burst_frames = int'(test_word(4));
    loss_burst_bytes = int'(test_word(5));
    loss_end = int'(test_word(6));
    loss_first = int'(test_word(7));
    lock_setup("tb/vectors/loss_params.hex", 1'b0, 1'b0);

    // word clamped at 0: integrator and phase hold
    wait_frame(int'(test_word(8)));
    for (int i = 0; i < 3; i++) begin
      reg_read48(client_reg(loss_client, R_INTEG), value);
      expected = test_word(9);
      check(signed48(value) == signed48(expected) && value >> 48 == (expected[47] ? 64'hFFFF : 0),
            $sformatf("integrator %012h while the word is 0, model %012h", value, expected));
      reg_read48(client_reg(loss_client, R_PHASE), value);
      expected = ((((w_model[loss_client] & 64'hFF_FFFF) << 24) + test_word(12)) & MASK48);
      check(value == expected, $sformatf("phase %012h while the word is 0, model %012h", value, expected));
      reg_expect(client_reg(loss_client, R_FREQ), 32'd0, 32'hFFFF_FFFF, "FREQ while clamped low");
    end

    // word clamped at the top after a burst: integrator holds
    wait_frame(int'(test_word(10)));
    for (int i = 0; i < 3; i++) begin
      reg_read48(client_reg(loss_client, R_INTEG), value);
      expected = test_word(11);
      check(signed48(value) == signed48(expected) && value >> 48 == (expected[47] ? 64'hFFFF : 0),
            $sformatf("integrator %012h while the word is at the top, model %012h", value, expected));
      reg_expect(client_reg(loss_client, R_FREQ), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "FREQ while clamped high");
    end

    wait_frame(loss_end + 2);
    check(loss_checked == loss_end - loss_first,
          $sformatf("%0d of %0d recovery words seen", loss_checked, loss_end - loss_first));
    check_freq_read(loss_client);
    check_words_flowing("recovery");
  endtask

  // ---------------------------------------------------------------------------
  // Run: integrator
  // ---------------------------------------------------------------------------
  // One client with KI = 0 is driven far ahead of its phase, so that the
  // error of SAT_UPDATES updates lands near the top of its range and I + e
  // overflows. The integrator must hold FREQ_INIT and the word stay at the
  // top. I never leaves 0 to 2^32 - 1, so with KI above 0 it cannot
  // overflow, and it never overflows downwards. KP = 16 keeps the proportional term of that error near 2^31, so a
  // negative clamp value or one below 2^31 shows in the word. A clamp value
  // above 2^32 cannot be seen at the ports, because the word then clamps and
  // the integrator holds as with the right one.
  task automatic run_integrator();
    longint value;
    traffic = TRAFFIC_INTEGRATOR;
    words_mode = WORDS_INTEGRATOR;
    power_on();
    reg_write(A_LOOP_GAIN, 32'(SAT_KP));
    reg_write(A_FREQ_INIT, 32'(SAT_INIT));
    wait_frame((core_e - 1) / CLIENTS + 2);
    reg_write(A_CLIENT_EN, 32'(1 << SAT_CLIENT));

    wait (sat_hits == SAT_UPDATES);
    wait_core_edge(sat_word_edge + 2 * CLIENTS);
    for (int i = 0; i < 2; i++) begin
      reg_read48(client_reg(SAT_CLIENT, R_INTEG), value);
      check(value == sat_integ, $sformatf("integrator %012h after saturation, model %012h", value, sat_integ));
      reg_expect(client_reg(SAT_CLIENT, R_FREQ), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "FREQ after saturation");
    end
    check(sat_integ == SAT_INIT, $sformatf("model integrator %012h, FREQ_INIT expected", sat_integ));
    // the word of the latest update may still be on its way
    check(sat_updates - sat_checked <= 1 && sat_checked > SAT_UPDATES,
          $sformatf("%0d integrator words checked of %0d updates", sat_checked, sat_updates));
  endtask

  // ---------------------------------------------------------------------------
  // Octave engine replay
  // ---------------------------------------------------------------------------
  // Replays the engine on the programmed TIE to judge the entries that the
  // host read while the engine ran. Each must equal the entry after some
  // frame close to the read.
  logic signed [15:0] oct_slot [CLIENTS][32][2][3];
  logic signed [15:0] oct_prev1 [CLIENTS][32];
  logic signed [15:0] oct_prev2 [CLIENTS][32];
  logic [15:0]        oct_mtie [CLIENTS][32];
  longint             oct_tdev [CLIENTS][32];
  bit                 oct_valid [32][2];
  int                 oct_blocks [32];
  longint             oct_terms [32];
  longint             oct_fc;
  int                 clients_count = CLIENTS;
  int                 levels_count = 32;

  function automatic void octave_clear();
    for (int c = 0; c < clients_count; c++)
      for (int level = 0; level < levels_count; level++) begin
        for (int s = 0; s < 2; s++)
          for (int f = 0; f < 3; f++)
            oct_slot[c][level][s][f] = 0;
        oct_prev1[c][level] = 0;
        oct_prev2[c][level] = 0;
        oct_mtie[c][level] = 0;
        oct_tdev[c][level] = 0;
      end
    for (int level = 0; level < levels_count; level++) begin
      oct_valid[level][0] = 1'b0;
      oct_valid[level][1] = 1'b0;
      oct_blocks[level] = 0;
      oct_terms[level] = 0;
    end
  endfunction

  function automatic int trailing_zeros(longint value);
    int count;
    count = 0;
    while (count < 40 && !value[count])
      count++;
    return count;
  endfunction

  function automatic void octave_frame(int frame, int oct_shift);
    int level;
    int position;
    int output_slot;
    longint m;
    longint x;
    longint first [3];
    longint second [3];
    longint average;
    longint minimum;
    longint maximum;
    longint d;
    bit block_valid;
    bit second_difference;
    if (!oct_fc[0]) begin
      level = 0;
      position = int'(oct_fc[1]);
      output_slot = int'(oct_fc[2]);
    end else begin
      m = (oct_fc >> 1) & 64'h7FFF_FFFF;
      if (m == 0) begin
        oct_fc = (oct_fc + 1) & 64'h1_FFFF_FFFF;
        return;
      end
      level = 1 + trailing_zeros(m);
      position = int'((oct_fc >> (level + 1)) & 1);
      output_slot = int'((oct_fc >> (level + 2)) & 1);
    end
    oct_fc = (oct_fc + 1) & 64'h1_FFFF_FFFF;
    if (level == 0 && position == 0) begin
      for (int c = 0; c < clients_count; c++) begin
        x = scale_tie(program_value(c, frame), oct_shift, 16);
        for (int f = 0; f < 3; f++)
          oct_slot[c][0][0][f] = 16'(x);
      end
      oct_valid[0][0] = 1'b1;
      return;
    end
    if (position == 0)
      return;
    block_valid = level == 0 ? oct_valid[0][0] : oct_valid[level][0] && oct_valid[level][1];
    second_difference = oct_blocks[level] >= 2;
    for (int c = 0; c < clients_count; c++) begin
      for (int f = 0; f < 3; f++)
        first[f] = longint'(oct_slot[c][level][0][f]);
      if (level == 0) begin
        x = scale_tie(program_value(c, frame), oct_shift, 16);
        for (int f = 0; f < 3; f++)
          second[f] = x;
      end else begin
        for (int f = 0; f < 3; f++)
          second[f] = longint'(oct_slot[c][level][1][f]);
      end
      average = (first[0] + second[0]) >>> 1;
      minimum = first[1] < second[1] ? first[1] : second[1];
      maximum = first[2] > second[2] ? first[2] : second[2];
      if (block_valid) begin
        if (((maximum - minimum) & 16'hFFFF) > longint'(oct_mtie[c][level]))
          oct_mtie[c][level] = 16'(maximum - minimum);
        if (second_difference) begin
          d = average - 2 * longint'(oct_prev1[c][level]) + longint'(oct_prev2[c][level]);
          oct_tdev[c][level] = oct_tdev[c][level] + d * d > MASK48 ? MASK48 : oct_tdev[c][level] + d * d;
        end
        oct_prev2[c][level] = oct_prev1[c][level];
        oct_prev1[c][level] = 16'(average);
      end
      if (level < 31) begin
        oct_slot[c][level + 1][output_slot][0] = 16'(average);
        oct_slot[c][level + 1][output_slot][1] = 16'(minimum);
        oct_slot[c][level + 1][output_slot][2] = 16'(maximum);
      end
    end
    if (block_valid) begin
      if (second_difference && oct_terms[level] < MASK32)
        oct_terms[level]++;
      if (oct_blocks[level] < 2)
        oct_blocks[level]++;
    end
    if (level < 31)
      oct_valid[level + 1][output_slot] = block_valid;
  endfunction

  function automatic logic [31:0] octave_word(int client, int level, int word);
    case (word)
      0: return {oct_slot[client][level][0][1], oct_slot[client][level][0][0]};
      1: return {oct_slot[client][level][1][0], oct_slot[client][level][0][2]};
      2: return {oct_slot[client][level][1][2], oct_slot[client][level][1][1]};
      3: return {oct_prev2[client][level], oct_prev1[client][level]};
      4: return {oct_tdev[client][level][15:0], oct_mtie[client][level]};
      default: return oct_tdev[client][level][47:16];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Octave reads
  // ---------------------------------------------------------------------------
  logic [31:0] entry_read [6];
  logic [31:0] octave_seen [CLIENTS][32][6];
  int          entry_request_edge = 0;
  int          entry_ack_edge = 0;

  // Word 0 latches the entry; words 1 to 5 return the latch. Frozen, word 0
  // does not wait for the memory.
  task automatic read_entry(int client, int level, bit frozen = 1'b1);
    for (int n = 0; n < 6; n++) begin
      reg_read(A_OCTAVE + 16'(8 * (32 * client + level) + n), entry_read[n]);
      if (n == 0) begin
        entry_request_edge = last_request_edge;
        entry_ack_edge = last_ack_edge;
      end
      if (n == 0 && frozen)
        check(last_latency <= 16, $sformatf("octave read took %0d cycles while frozen", last_latency));
    end
  endtask

  int          live_entry [512];
  int          live_from [512];
  int          live_to [512];
  logic [31:0] live_words [512][6];
  bit          live_matched [512];
  int          live_entries = 0;

  // One frozen segment: FRAME_PRESET and OCT_CLEAR with FRAME_LOAD, then the
  // engine runs for a whole number of clock phase periods between two
  // writes of OCT_CTRL issued at the same phase, so it runs exactly `frames`
  // frames from one of CANDIDATES starting frames. The candidate is told by
  // the entries read afterwards.
  task automatic octave_segment(longint preset, int clear_frame, int unfreeze_frame, int frames, int levels,
                                int clients [], int base, bit live, string what, output int candidate);
    logic [31:0] data;
    int issue_edge;
    int block;
    int hits;
    int level;
    int client;
    int rotation;

    wait_frame(clear_frame);
    reg_write(A_PRESET_LO, preset[31:0]);
    reg_write(A_PRESET_HI, 32'(preset[32]));
    reg_write(A_COMMAND, CMD_OCT_CLEAR | CMD_LOAD);
    reg_expect(A_STATUS, ST_CLEARING, ST_CLEARING, {what, ": STATUS clearing"});
    wait_frame(clear_frame + (512 + 64) / CLIENTS);
    reg_expect(A_STATUS, ST_FROZEN, ST_FROZEN | ST_CLEARING, {what, ": STATUS frozen after the clear"});
    reg_expect(A_FRAME_LO, preset[31:0], 32'hFFFF_FFFF, {what, ": FRAME_LO loaded"});
    reg_expect(A_FRAME_HI, 32'(preset[32]), 32'hFFFF_FFFF, {what, ": FRAME_HI loaded"});

    wait_frame(unfreeze_frame);
    issue_edge = core_e;
    reg_write(A_OCT_CTRL, 32'd0);

    // reads while the engine runs, of the entries written in the same frames
    live_entries = 0;
    rotation = 0;
    while (live && core_e < issue_edge + frames * CLIENTS - 40 * CLIENTS && live_entries < 512) begin
      client = (core_e + 8) % CLIENTS;
      level = rotation % 3 == 2 ? 1 + trailing_zeros(longint'((core_e - 1) / CLIENTS) | 64'h100) : rotation % 2;
      if (level > 9)
        level = 1;
      rotation++;
      live_entry[live_entries] = 32 * client + level;
      read_entry(client, level, 1'b0);
      live_from[live_entries] = (entry_request_edge - 1) / CLIENTS;
      for (int n = 0; n < 6; n++)
        live_words[live_entries][n] = entry_read[n];
      live_to[live_entries] = (entry_ack_edge - 1) / CLIENTS;
      live_matched[live_entries] = 1'b0;
      live_entries++;
      if (rotation % 8 == 0) begin
        reg_read(A_STATUS, data);
        check((data & (ST_FROZEN | ST_CLEARING)) == 0, {what, ": STATUS frozen or clearing while running"});
      end
    end
    wait_core_edge(issue_edge + frames * CLIENTS);
    reg_write(A_OCT_CTRL, 32'd1);
    wait_frame(core_e / CLIENTS + 3);
    reg_expect(A_STATUS, ST_FROZEN, 32'hFFFF_FFFF & ~32'h7, {what, ": STATUS frozen"});
    reg_expect(A_FRAME_LO, 32'(preset + frames), 32'hFFFF_FFFF, {what, ": FRAME_LO after the run"});
    reg_expect(A_FRAME_HI, 32'(((preset + frames) >> 32) & 1), 32'hFFFF_FFFF, {what, ": FRAME_HI after the run"});

    // the starting frame, from client's first entry
    block = 32 + clients.size() * levels * 6;
    read_entry(clients[0], 0);
    candidate = -1;
    hits = 0;
    for (int s = 0; s < 8; s++) begin
      bit same;
      same = 1'b1;
      for (int n = 0; n < 6; n++)
        same &= entry_read[n] === vec32[base + s * block + 32 + n];
      if (same) begin
        hits++;
        candidate = s;
      end
    end
    check(hits == 1, $sformatf("%s: level 0 entry of client %0d matches %0d starting frames", what,
                                  clients[0], hits));
    if (hits != 1)
      return;
    base += candidate * block;
    for (int l = 0; l < 32; l++)
      reg_expect(A_OCT_TERMS + 16'(l), vec32[base + l], 32'hFFFF_FFFF, $sformatf("%s: OCT_TERMS %0d", what, l));
    for (int i = 0; i < clients.size(); i++)
      for (int l = 0; l < levels; l++) begin
        if (i > 0 || l > 0)
          read_entry(clients[i], l);
        for (int n = 0; n < 6; n++)
          octave_seen[i][l][n] = entry_read[n];
        for (int n = 0; n < 6; n++)
          check(entry_read[n] === vec32[base + 32 + (i * levels + l) * 6 + n],
                $sformatf("%s: client %0d level %0d word %0d %08h, model %08h", what, clients[i], l, n,
                          entry_read[n], vec32[base + 32 + (i * levels + l) * 6 + n]));
      end
    for (int l = levels; l < 32; l += 3) begin
      read_entry(clients[clients.size() - 1], l);
      for (int n = 0; n < 6; n++)
        octave_seen[clients.size() - 1][l][n] = entry_read[n];
    end
  endtask

  // Replay of one segment from its starting frame, checking the reads taken
  // while it ran and the final entries against the model's tables
  task automatic octave_replay(longint preset, int first_frame, int frames, int levels, int clients [], int base,
                               int oct_shift, string what);
    int matched;
    octave_clear();
    oct_fc = preset;
    for (int n = first_frame - 1; n < first_frame + frames; n++) begin
      if (n >= first_frame)
        octave_frame(n, oct_shift);
      for (int i = 0; i < live_entries; i++)
        if (!live_matched[i] && n >= live_from[i] - 2 && n <= live_to[i]) begin
          bit same;
          same = 1'b1;
          for (int w = 0; w < 6; w++)
            same &= live_words[i][w] === octave_word(live_entry[i] / 32, live_entry[i] % 32, w);
          live_matched[i] = same;
        end
    end
    matched = 0;
    for (int i = 0; i < live_entries; i++) begin
      matched += int'(live_matched[i]);
      if (!live_matched[i])
        check(1'b0, $sformatf("%s: client %0d level %0d read in frame %0d is no entry the engine held: %08h %08h %08h %08h %08h %08h",
                              what, live_entry[i] / 32, live_entry[i] % 32, live_from[i], live_words[i][0],
                              live_words[i][1], live_words[i][2], live_words[i][3], live_words[i][4],
                              live_words[i][5]));
    end
    if (live_entries > 0)
      $display("%s: %0d entries read while the engine ran, %0d matched", what, live_entries, matched);
    for (int l = 0; l < 32; l++)
      check(oct_terms[l] == longint'(vec32[base + l]), $sformatf("%s: replay of OCT_TERMS %0d", what, l));
    for (int i = 0; i < clients.size(); i++)
      for (int l = 0; l < levels; l++)
        for (int n = 0; n < 6; n++)
          check(octave_word(clients[i], l, n) === vec32[base + 32 + (i * levels + l) * 6 + n],
                $sformatf("%s: replay of client %0d level %0d word %0d", what, clients[i], l, n));

    // the levels above the model's tables, against the replay
    for (int l = levels; l < 32; l += 3)
      for (int n = 0; n < 6; n++)
        check(octave_seen[clients.size() - 1][l][n] === octave_word(clients[clients.size() - 1], l, n),
              $sformatf("%s: client %0d level %0d word %0d %08h, replay %08h", what, clients[clients.size() - 1], l,
                        n, octave_seen[clients.size() - 1][l][n], octave_word(clients[clients.size() - 1], l, n)));
  endtask

  // ---------------------------------------------------------------------------
  // Run: octave
  // ---------------------------------------------------------------------------
  task automatic run_octave();
    int clients [];
    int candidate;
    int levels;
    int frames;
    int base;
    int mtie_levels;
    int tdev_levels;
    longint mtie [32];
    real pooled [32];
    longint tdev;
    $readmemh("tb/vectors/octave_expect.hex", vec32);
    lock_setup("tb/vectors/octave_params.hex", 1'b1);
    clients = new[CLIENTS];
    foreach (clients[i])
      clients[i] = i;
    frames = int'(test_word(2));
    levels = int'(test_word(3));
    octave_segment(0, int'(test_word(7)), int'(test_word(0)), frames, levels, clients, 0, 1'b1, "octave",
                   candidate);
    if (candidate < 0)
      return;
    base = candidate * (32 + CLIENTS * levels * 6);
    octave_replay(0, int'(test_word(0)) + candidate, frames, levels, clients, base, int'(params[P_SCALE][5:0]),
                  "octave");

    // MTIE never falls with level; TDEV per term of white noise falls level by level
    mtie_levels = int'(test_word(5));
    tdev_levels = int'(test_word(6));
    for (int c = 8; c < CLIENTS; c++) begin
      for (int l = 0; l < mtie_levels; l++)
        mtie[l] = longint'(octave_seen[c][l][4] & 32'hFFFF);
      for (int l = 1; l < mtie_levels; l++)
        check(mtie[l] >= mtie[l - 1], $sformatf("octave: MTIE of client %0d falls at level %0d", c, l));
    end
    for (int l = 0; l < tdev_levels; l++) begin
      pooled[l] = 0.0;
      for (int c = 0; c < 8; c++) begin
        tdev = (longint'(octave_seen[c][l][5]) << 16) | longint'(octave_seen[c][l][4] >> 16);
        pooled[l] += real'(tdev) / real'(vec32[base + l]);
      end
      if (l > 0)
        check(pooled[l] < pooled[l - 1], $sformatf("octave: TDEV per term does not fall at level %0d", l));
    end

    // entries of clients of CLIENTS or more keep the clear's zeros
    for (int c = CLIENTS; c < 16; c++)
      for (int l = 0; l < 3; l++) begin
        read_entry(c, l);
        for (int n = 0; n < 6; n++)
          check(entry_read[n] === 32'h0, $sformatf("octave: absent client %0d level %0d word %0d %08h", c, l, n,
                                                   entry_read[n]));
      end
    check_words_flowing("octave");
  endtask

  // ---------------------------------------------------------------------------
  // Run: wrap
  // ---------------------------------------------------------------------------
  task automatic run_wrap();
    int clients [];
    int candidate;
    int levels;
    int frames;
    int block;
    longint presets [2];
    int unfreeze [2];
    int clears [2];
    $readmemh("tb/vectors/wrap_expect.hex", vec32);
    lock_setup("tb/vectors/wrap_params.hex", 1'b1);
    clients = new[4];
    foreach (clients[i])
      clients[i] = int'(test_word(10 + i));
    frames = int'(test_word(3));
    levels = int'(test_word(4));
    presets[0] = test_word(6);
    presets[1] = test_word(7);
    unfreeze[0] = int'(test_word(0));
    unfreeze[1] = int'(test_word(1));
    clears[0] = int'(test_word(8));
    clears[1] = int'(test_word(9));
    block = 32 + 4 * levels * 6;
    for (int segment = 0; segment < 2; segment++) begin
      octave_segment(presets[segment], clears[segment], unfreeze[segment], frames, levels, clients,
                     segment * 8 * block, 1'b0, $sformatf("wrap %0d", segment), candidate);
      if (candidate >= 0)
        octave_replay(presets[segment], unfreeze[segment] + candidate, frames, levels, clients,
                      (segment * 8 + candidate) * block, int'(params[P_SCALE][5:0]), $sformatf("wrap %0d", segment));
    end
    top_levels(clients, 16 * block);
    check_words_flowing("wrap");
  endtask

  // Levels 30 and 31 with a constant TIE per client. After a clear and a
  // warm-up, each FRAME_LOAD makes one frame complete a block at level L
  // into output slot s; the frames between loads only reach low levels.
  task automatic top_levels(int clients [], int base);
    int first_level;
    int index;
    longint value;
    bit high;
    first_level = int'(test_word(16));
    wait_frame(int'(test_word(14)) + 2);
    reg_write(A_PRESET_LO, 32'h0);
    reg_write(A_PRESET_HI, 32'h0);
    reg_write(A_COMMAND, CMD_OCT_CLEAR | CMD_LOAD);
    wait_frame(core_e / CLIENTS + (512 + 64) / CLIENTS);
    reg_expect(A_STATUS, ST_FROZEN, ST_FROZEN | ST_CLEARING, "top levels: STATUS frozen after the clear");
    reg_write(A_OCT_CTRL, 32'd0);
    wait_frame(core_e / CLIENTS + int'(test_word(15)));
    high = 1'b0;
    for (int level = first_level; level < 32; level++)
      for (int k = 0; k < (level < 30 ? 2 : 3); k++) begin
        value = 1 + (64'd1 << level) + (64'd1 << (level + 1));
        if (level < 31 && k == 1)
          value += 64'd1 << (level + 2);
        reg_write(A_PRESET_LO, value[31:0]);
        if (value[32] != high) begin
          reg_write(A_PRESET_HI, 32'(value[32]));
          high = value[32];
        end
        reg_write(A_COMMAND, CMD_LOAD);
      end
    reg_write(A_OCT_CTRL, 32'd1);
    host_idle(8);
    for (int l = first_level + 1; l < 32; l++)
      reg_expect(A_OCT_TERMS + 16'(l), vec32[base + l - first_level - 1], 32'hFFFF_FFFF,
                 $sformatf("top levels: OCT_TERMS %0d", l));
    index = base + 31 - first_level;
    foreach (clients[i])
      for (int k = 0; k < 4; k++) begin
        read_entry(clients[i], int'(test_word(17 + k)));
        for (int n = 0; n < 6; n++)
          check(entry_read[n] === vec32[index + n],
                $sformatf("top levels: client %0d level %0d word %0d %08h, model %08h", clients[i],
                          test_word(17 + k), n, entry_read[n], vec32[index + n]));
        index += 6;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Run: tone
  // ---------------------------------------------------------------------------
  // MEAS_START at every offset from the slot-0 edge, with every edge a tone
  // wrap. With no records and FREQ_INIT 0 every phase stays 0, so a client's
  // TIE is constant once its origin holds -R. R moves by an odd step before
  // each start: the updates still measured against the old origin carry a TIE
  // of minus the step, and would leave I or Q away from 0. A capture armed
  // before the start shows which updates these are, and so gives the start's
  // edge w, that of the last such update.
  task automatic start_sweep(int points);
    logic [31:0] data;
    longint value;
    longint step [CLIENTS];
    int met [CLIENTS];
    int arm_first;
    int arm_last;
    int capture_start;
    int start_first;
    int start_last;
    int stop_first;
    int stop_last;
    int offset;
    int start;
    int client;
    int count;
    int failures_before;
    int failed;
    words_mode = WORDS_ANY;
    traffic = TRAFFIC_NONE;
    timebase = TIMEBASE_FIXED;
    foreach (fixed_reference[c])
      fixed_reference[c] = 0;

    // the first start replaces the origins of 0 that the reset leaves
    core_reset_pulse(200.0);
    reg_write(A_SCALE, 32'h0);
    reg_write(A_TONE_STEP, 32'hFFFF_FFFF);
    reg_write(A_CLIENT_EN, 32'h0000_FFFF);

    foreach (met[o])
      met[o] = 0;
    failed = 0;
    for (int i = 0; i < points; i++) begin
      failures_before = failures;

      // new references, by steps that shrink with the client number
      for (int c = 0; c < CLIENTS; c++) begin
        step[c] = (longint'(hash64(64'h5A7E_0000 + CLIENTS * i + c)) >>> (4 * c)) | 1;
        fixed_reference[c] = (fixed_reference[c] + step[c]) & MASK48;
      end

      // capture from a frame or two before the start
      write_from(clear_target(), A_COMMAND, CMD_CAP_ARM, arm_first, arm_last);
      capture_start = (arm_last - 1) / CLIENTS + 1;
      check(frame_starts(arm_first, arm_last) == 0,
            $sformatf("start sweep: slot-0 edge inside the CAP_ARM write at %0d..%0d", arm_first, arm_last));

      // start at the offset met least so far, stop 300 edges later; the start
      // takes effect 8 to 10 edges after its target
      offset = 0;
      foreach (met[o])
        if (met[o] < met[offset])
          offset = o;
      write_from(frame_edge(capture_start + 2, offset, -9), A_COMMAND, CMD_START, start_first, start_last);
      write_from(start_last + 300, A_COMMAND, CMD_STOP, stop_first, stop_last);
      count = 0;
      do begin
        reg_read(A_STATUS, data);
        count++;
      end while (data[2] && count < 50);
      check(data[2:0] == 3'b000, $sformatf("start sweep: STATUS %03b after the window", data[2:0]));

      // old TIE up to edge w, 0 from the origin load on
      start = start_first - 2;
      for (int e = start_first - 1; e <= start_last + 1; e++) begin
        client = (e - 1) % CLIENTS;
        reg_read(A_CAPTURE + 16'(128 * client + (e - 1) / CLIENTS - capture_start), data);
        if (start == e - 1 && data == 32'(saturate(signed48(-step[client]), 32)))
          start = e;
        else
          check(data == 32'h0, $sformatf("start sweep: capture %08h of the update at edge %0d, old TIE up to %0d",
                                         data, e, start));
      end
      check(start >= start_first && start <= start_last,
            $sformatf("start sweep: old TIE up to edge %0d, MEAS_START at %0d..%0d", start, start_first,
                      start_last));
      if (start >= start_first && start <= start_last)
        met[(start - 1) % CLIENTS]++;

      // window from the first wrap after the start to the edge after the stop
      reg_read(A_CORR_CYCLES, data);
      check(int'(data) >= stop_first - start && int'(data) <= stop_last - start,
            $sformatf("start sweep: CORR_CYCLES %0d, MEAS_START at %0d, MEAS_STOP at %0d..%0d", data, start,
                      stop_first, stop_last));

      // I and Q of every client, and the origin its first update loaded
      for (int c = 0; c < CLIENTS; c++) begin
        reg_read48(client_reg(c, R_I), value);
        check(value == 0, $sformatf("start sweep: client %0d I %012h, start %0d edges after slot 0", c,
                                    value & MASK48, (start - 1) % CLIENTS));
        reg_read48(client_reg(c, R_Q), value);
        check(value == 0, $sformatf("start sweep: client %0d Q %012h, start %0d edges after slot 0", c,
                                    value & MASK48, (start - 1) % CLIENTS));
        reg_read48(client_reg(c, R_ORIGIN), value);
        check((value & MASK48) == (-fixed_reference[c] & MASK48),
              $sformatf("start sweep: client %0d ORIGIN %012h, -R %012h", c, value & MASK48,
                        -fixed_reference[c] & MASK48));
      end
      failed += int'(failures != failures_before);
    end
    for (int o = 0; o < CLIENTS; o++)
      check(met[o] > 0, $sformatf("start sweep: no start %0d edges after slot 0", o));
    $display("start_sweep: %0d points, %0d failed, %0d to %0d starts at each of %0d offsets", points, failed,
             met.min()[0], met.max()[0], CLIENTS);
  endtask

  // TONE_STEP lands delta edges after the base edge, which sets the tone
  // phase against the programmed TIE; the model gives I and Q for every
  // delta and for windows of 10 and 11 periods.
  task automatic run_tone();
    int base;
    int issue;
    int period;
    int periods;
    int delta;
    int step_request;
    int step_ack;
    int hits;
    int count;
    logic [31:0] data;
    longint value;
    longint iq [2 * CLIENTS];
    real amplitude;
    real known;
    real phase;
    real known_phase;
    real error;
    real worst_amplitude;
    real worst_phase;
    real tolerance_amplitude;
    real tolerance_phase;
    bit same;
    $readmemh("tb/vectors/tone_expect.hex", vec48);
    lock_setup("tb/vectors/tone_params.hex", 1'b0, 1'b0);
    base = frame_edge(int'(test_word(0)));
    period = int'(test_word(2));
    tolerance_amplitude = real'(test_word(6)) * 1.0e-6;
    tolerance_phase = real'(test_word(7)) * 1.0e-3;

    // start at 90 degrees of the tone, with MEAS_STOP in the same write
    wait_core_edge(base);
    issue = core_e;
    reg_write(A_TONE_STEP, 32'(test_word(1)));
    step_request = last_request_edge;
    step_ack = last_ack_edge;
    wait_core_edge(issue + int'(test_word(8)) + 20);
    reg_write(A_COMMAND, CMD_START | CMD_STOP);
    reg_expect(A_STATUS, 32'h1, 32'h3, "ARMED after MEAS_START with MEAS_STOP");
    reg_expect(A_CORR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CORR_CYCLES cleared by MEAS_START");
    wait_core_edge(issue + int'(test_word(8)) + 300);
    reg_write(A_COMMAND, CMD_STOP);
    reg_expect(A_STATUS, 32'h1, 32'h3, "MEAS_STOP ignored while ARMED");
    wait_core_edge(issue + 2 * period + 64);
    reg_expect(A_STATUS, ST_BUSY | 32'h2, ST_BUSY | 32'h3, "RUN after the first wrap");

    // stop 10.75 periods after the start
    wait_core_edge(issue + int'(test_word(8)) + int'(test_word(9)) + 20);
    reg_write(A_COMMAND, CMD_STOP);
    reg_expect(A_STATUS, ST_BUSY | 32'h3, ST_BUSY | 32'h3, "STOPPING after MEAS_STOP");
    count = 0;
    do begin
      reg_read(A_STATUS, data);
      count++;
    end while (data[2] && count < 400);
    check(data[2:0] == 3'b000, $sformatf("STATUS %03b after the window", data[2:0]));
    reg_read(A_CORR_CYCLES, data);
    periods = int'(data) / period;
    check(int'(data) == 11 * period || int'(data) == 10 * period,
          $sformatf("CORR_CYCLES %0d, not 10 or 11 tone periods", data));
    if (periods != 10 && periods != 11)
      return;

    // I and Q against the model, stable once MEAS_BUSY is low
    for (int c = 0; c < CLIENTS; c++)
      for (int k = 0; k < 2; k++) begin
        reg_read48(client_reg(c, k == 0 ? R_I : R_Q), value);
        check(value >> 47 == 0 || value >> 47 == 64'h1_FFFF, $sformatf("client %0d %s_HI not sign extended: %016h",
                                                                      c, k == 0 ? "I" : "Q", value));
        iq[2 * c + k] = signed48(value);
      end
    hits = 0;
    delta = -1;
    for (int d = 0; d < int'(test_word(3)); d++) begin
      same = 1'b1;
      for (int i = 0; i < 2 * CLIENTS; i++)
        same &= (iq[i] & MASK48) == longint'(vec48[((periods - 10) * int'(test_word(3)) + d) * 2 * CLIENTS + i]);
      if (same) begin
        hits++;
        delta = d;
      end
    end
    check(hits == 1, $sformatf("I and Q of %0d periods match the model at %0d tone phases", periods, hits));
    if (hits == 1)
      check(delta >= step_request - base && delta <= step_ack - base,
            $sformatf("tone phase offset %0d, TONE_STEP written in edges %0d..%0d", delta, step_request - base,
                      step_ack - base));
    for (int c = 0; c < CLIENTS; c += 5) begin
      reg_read48(client_reg(c, R_I), value);
      check(signed48(value) == iq[2 * c], $sformatf("client %0d I moved after the window", c));
    end

    // amplitude and phase recovered within the model's tolerance
    worst_amplitude = 0.0;
    worst_phase = 0.0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (c == int'(test_word(5)) || hits != 1)
        continue;
      amplitude = 2.0 * $sqrt(real'(iq[2 * c]) ** 2 + real'(iq[2 * c + 1]) ** 2)
                  / (real'(periods * period / CLIENTS) * 32767.0);
      known = real'(params[P_AMPLITUDE + c]) * 32767.0 / real'(64'd1 << params[P_SCALE][21:16]);
      error = amplitude / known - 1.0;
      error = error < 0.0 ? -error : error;
      worst_amplitude = error > worst_amplitude ? error : worst_amplitude;
      check(error <= tolerance_amplitude, $sformatf("client %0d tone amplitude off by %0.2e", c, error));
      phase = $atan2(real'(iq[2 * c + 1]), real'(iq[2 * c])) * 180.0 / 3.14159265358979;
      known_phase = 360.0 * real'((params[P_TONE_PHASE + c] + delta - 3) % 4096) / 4096.0;
      error = phase - known_phase + 180.0;
      error = error - 360.0 * $floor(error / 360.0) - 180.0;
      error = error < 0.0 ? -error : error;
      worst_phase = error > worst_phase ? error : worst_phase;
      check(error <= tolerance_phase, $sformatf("client %0d tone phase off by %0.3f degrees", c, error));
    end
    $display("tone: %0d periods, phase offset %0d, amplitude within %0.2e, phase within %0.3f degrees", periods,
             delta, worst_amplitude, worst_phase);

    // MEAS_STOP in IDLE does nothing; MEAS_START in RUN clears and arms again
    reg_write(A_COMMAND, CMD_STOP);
    reg_expect(A_STATUS, 32'h0, 32'h7, "MEAS_STOP in IDLE");
    reg_expect(client_reg(2, R_I), 32'(iq[4]), 32'hFFFF_FFFF, "I held in IDLE");
    reg_write(A_COMMAND, CMD_START);
    count = 0;
    do begin
      reg_read(A_STATUS, data);
      count++;
    end while (data[1:0] != 2'd2 && count < 400);
    reg_read(A_CORR_CYCLES, data);
    check(data != 0, "CORR_CYCLES not counting in RUN");
    reg_write(A_COMMAND, CMD_START);
    reg_expect(A_STATUS, 32'h1, 32'h3, "MEAS_START in RUN arms again");
    reg_expect(A_CORR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CORR_CYCLES cleared by MEAS_START in RUN");
    for (int c = 0; c < CLIENTS; c++) begin
      reg_read48(client_reg(c, R_I), value);
      check(value == 0, $sformatf("client %0d I %016h after MEAS_START in RUN", c, value));
      reg_read48(client_reg(c, R_Q), value);
      check(value == 0, $sformatf("client %0d Q %016h after MEAS_START in RUN", c, value));
    end
    check_words_flowing("tone");
    start_sweep(36);
  endtask

  // ---------------------------------------------------------------------------
  // Run: clear_read
  // ---------------------------------------------------------------------------
  // Word 0 reads while the clear runs complete with reg_err, from OCT_CLEAR
  // until 512 cycles later; the first read after it ends completes normally.
  // Returns the word 0 read that completed first, and its entry.
  task automatic read_through_clear(string what, bit frozen, output int entry, output logic [31:0] first_word,
                                    output int command_request);
    logic [31:0] data;
    logic [31:0] latch [6];
    bit err;
    bit acked;
    int command_ack;
    int refused;
    entry = 0;
    read_entry(3, 1, frozen);
    for (int n = 0; n < 6; n++)
      latch[n] = entry_read[n];
    reg_write(A_COMMAND, CMD_OCT_CLEAR);
    command_request = last_request_edge;
    command_ack = last_ack_edge;
    refused = 0;
    for (int i = 0; i < 200; i++) begin
      entry = (37 * i + 5) % 512;
      access(1'b0, A_OCTAVE + 16'(8 * entry), 32'h0, data, err, acked);
      check(acked, {what, ": octave read during the clear not acknowledged"});
      if (err) begin
        refused++;
        check(last_request_edge <= command_ack + 512 + 8,
              $sformatf("%s: octave read refused %0d cycles after OCT_CLEAR", what, last_request_edge - command_ack));
        if (refused == 1) begin
          for (int n = 1; n < 6; n++)
            reg_expect(A_OCTAVE + 16'(8 * (32 * 3 + 1) + n), latch[n], 32'hFFFF_FFFF,
                       {what, ": latched word during the clear"});
          reg_expect(A_STATUS, ST_CLEARING, ST_CLEARING, {what, ": STATUS during the clear"});
        end
      end else begin
        first_word = data;
        check(last_ack_edge >= command_request + 512,
              $sformatf("%s: octave read completed %0d cycles after OCT_CLEAR", what, last_ack_edge - command_request));
        break;
      end
    end
    check(refused >= 8, $sformatf("%s: only %0d octave reads refused during the clear", what, refused));
  endtask

  // FREEZE and FRAME_LOAD, each stepped one edge at a time against the frame
  // and paired with a write placed so that no slot-0 edge falls inside its
  // window. FC counts the frames whose slot-0 edge lies between the two
  // writes, and level 0 of a client changes only when one of them had FC even.
  logic [31:0] frozen_fc = '0;
  logic [63:0] frozen_entry = '0;

  task automatic read_frozen(output logic [31:0] fc, output logic [63:0] entry);
    reg_read(A_FRAME_LO, fc);
    reg_read(A_OCTAVE + 16'(8 * 32 * 5), entry[31:0]);
    reg_read(A_OCTAVE + 16'(8 * 32 * 5 + 3), entry[63:32]);
  endtask

  // Write from core edge `target` on. At the bridge's usual latency a target
  // 8 edges into a frame keeps the slot-0 edges out of the window; a window
  // that still holds one only widens the allowed count by a frame.
  task automatic write_from(int target, logic [15:0] addr, logic [31:0] data, output int first, output int last);
    wait_core_edge(target);
    reg_write(addr, data);
    write_window(first, last);
  endtask

  function automatic int clear_target();
    return frame_edge((core_e - 1) / CLIENTS + 1, 8);
  endfunction

  function automatic int stepped_target(int step);
    return frame_edge((core_e - 1) / CLIENTS + 2) + step - 1;
  endfunction

  // Frames run from the write in from_first..from_last to the freeze in
  // to_first..to_last, counted from FC and checked against level 0
  task automatic check_active(string what, int from_first, int from_last, int to_first, int to_last,
                              logic [31:0] base, bit loaded);
    logic [31:0] fc;
    logic [63:0] entry;
    int low;
    int high;
    int count;
    bit changed;
    wait_core_edge(to_last + 3 * CLIENTS);
    read_frozen(fc, entry);
    low = frame_starts(from_last, to_first);
    high = frame_starts(from_first, to_last);
    count = int'(fc - base);
    check(count >= low && count <= high,
          $sformatf("%s: FC moved by %0d; writes %0d..%0d and %0d..%0d edges after slot 0 allow %0d..%0d", what,
                    count, (from_first - 1) % CLIENTS, (from_first - 1) % CLIENTS + from_last - from_first,
                    (to_first - 1) % CLIENTS, (to_first - 1) % CLIENTS + to_last - to_first, low, high));
    if (!loaded) begin
      changed = count >= 2 || count == 1 && !frozen_fc[0];
      check((entry != frozen_entry) == changed,
            $sformatf("%s: level 0 of client 5 %s over %0d active frames from FC %0d", what,
                      entry != frozen_entry ? "changed" : "held", count, frozen_fc));
    end
    frozen_fc = fc;
    frozen_entry = entry;
  endtask

  task automatic freeze_sweep(int points);
    logic [31:0] preset;
    int start_first;
    int start_last;
    int stop_first;
    int stop_last;
    timebase = TIMEBASE_HASH;
    hash_key = 64'h71D4_0E5B;
    hash_quiet = 0;
    traffic = TRAFFIC_NONE;
    words_mode = WORDS_ANY;
    // OCT_SHIFT 32 leaves a random x at every level-0 update
    reg_write(A_SCALE, 32'd32);
    reg_write(A_CLIENT_EN, 32'h0000_FFFF);
    wait_frame(core_e / CLIENTS + 4);
    reg_write(A_OCT_CTRL, 32'd1);
    wait_frame(core_e / CLIENTS + 3);
    read_frozen(frozen_fc, frozen_entry);
    for (int i = 0; i < points; i++) begin
      // unfreeze stepped
      write_from(stepped_target(i), A_OCT_CTRL, 32'd0, start_first, start_last);
      write_from(clear_target() + CLIENTS, A_OCT_CTRL, 32'd1, stop_first, stop_last);
      check_active("unfreeze", start_first, start_last, stop_first, stop_last, frozen_fc, 1'b0);

      // freeze stepped
      write_from(clear_target(), A_OCT_CTRL, 32'd0, start_first, start_last);
      write_from(stepped_target(i), A_OCT_CTRL, 32'd1, stop_first, stop_last);
      check_active("freeze", start_first, start_last, stop_first, stop_last, frozen_fc, 1'b0);

      // FRAME_LOAD stepped, with FRAME_PRESET rewritten right behind it
      preset = 32'(hash32(i + 977)) >> 1;
      reg_write(A_PRESET_LO, preset);
      reg_write(A_OCT_CTRL, 32'd0);
      host_chain = 1'b1;
      write_from(stepped_target(i), A_COMMAND, CMD_LOAD, start_first, start_last);
      host_chain = 1'b0;
      reg_write(A_PRESET_LO, ~preset);
      write_from(clear_target(), A_OCT_CTRL, 32'd1, stop_first, stop_last);
      check_active("frame load", start_first, start_last, stop_first, stop_last, preset, 1'b1);
    end
  endtask

  task automatic run_clear_read();
    int entry;
    int first_frame;
    int last_frame;
    int clear_request;
    int clear_ack;
    int freeze_request;
    int freeze_ack;
    int oct_shift;
    int found;
    int client_count;
    logic [31:0] first_word;
    logic [31:0] data;
    longint frame_end;
    logic [31:0] seen [CLIENTS][3][6];
    bit same;
    lock_setup("tb/vectors/octave_params.hex");
    oct_shift = int'(params[P_SCALE][5:0]);
    wait_frame(int'(test_word(0)) + 200);

    // clear while frozen: refused reads, then every entry and count at zero
    reg_write(A_OCT_CTRL, 32'd1);
    host_idle(20);
    read_through_clear("frozen clear", 1'b1, entry, first_word, clear_request);
    check(first_word === 32'h0, $sformatf("frozen clear: entry %0d word 0 %08h just after the clear", entry,
                                          first_word));
    for (int n = 1; n < 6; n++)
      reg_expect(A_OCTAVE + 16'(8 * entry + n), 32'h0, 32'hFFFF_FFFF, "frozen clear: latched entry after the clear");
    for (int e = 1; e < 512; e += 23)
      for (int n = 0; n < 6; n++)
        reg_expect(A_OCTAVE + 16'(8 * e + n), 32'h0, 32'hFFFF_FFFF, "frozen clear: entry after the clear");
    for (int l = 0; l < 32; l++)
      reg_expect(A_OCT_TERMS + 16'(l), 32'h0, 32'hFFFF_FFFF, "frozen clear: OCT_TERMS after the clear");
    reg_expect(A_STATUS, ST_FROZEN, ST_FROZEN | ST_CLEARING, "frozen clear: STATUS after the clear");

    // clear while the engine runs: refused reads, then the engine starts afresh
    reg_write(A_OCT_CTRL, 32'd0);
    wait_frame(core_e / CLIENTS + 40);
    read_through_clear("running clear", 1'b0, entry, first_word, clear_request);
    reg_expect(A_OCT_TERMS, 32'h0, 32'hFFFF_FFFF, "running clear: OCT_TERMS 0 just after the clear");
    wait_frame(core_e / CLIENTS + 30);
    reg_write(A_OCT_CTRL, 32'd1);
    freeze_request = last_request_edge;
    freeze_ack = last_ack_edge;
    host_idle(20);
    reg_read(A_FRAME_LO, data);
    frame_end = longint'(data);
    reg_read(A_FRAME_HI, data);
    frame_end |= longint'(data[0]) << 32;
    client_count = CLIENTS;
    for (int c = 0; c < client_count; c++)
      for (int l = 0; l < 3; l++) begin
        read_entry(c, l);
        for (int n = 0; n < 6; n++)
          seen[c][l][n] = entry_read[n];
      end

    // replay from every first and last active frame the writes allow
    found = 0;
    for (int f0 = (clear_request + 512 - 1) / CLIENTS; f0 <= (clear_request + 512 - 1) / CLIENTS + 4; f0++)
      for (int f1 = (freeze_request - 1) / CLIENTS - 1; f1 <= (freeze_ack - 1) / CLIENTS + 1; f1++) begin
        octave_clear();
        oct_fc = (frame_end - (f1 - f0 + 1)) & 64'h1_FFFF_FFFF;
        for (int n = f0; n <= f1; n++)
          octave_frame(n, oct_shift);
        same = 1'b1;
        for (int c = 0; c < client_count; c++)
          for (int l = 0; l < 3; l++)
            for (int n = 0; n < 6; n++) begin
              same &= seen[c][l][n] === octave_word(c, l, n);
            end
        if (same) begin
          found++;
          first_frame = f0;
          last_frame = f1;
        end
      end
    check(found >= 1, "running clear: entries after the clear match no replay from a cleared engine");
    if (found >= 1) begin
      $display("clear_read: engine restarted in frame %0d, frozen after frame %0d", first_frame, last_frame);
      octave_clear();
      oct_fc = (frame_end - (last_frame - first_frame + 1)) & 64'h1_FFFF_FFFF;
      same = first_word === 32'h0;
      for (int n = first_frame; n < first_frame + 4; n++) begin
        octave_frame(n, oct_shift);
        same |= first_word === octave_word(entry / 32, entry % 32, 0);
      end
      check(same, $sformatf("running clear: entry %0d word 0 %08h just after the clear", entry, first_word));
    end

    // the clear after a core reset
    check_words_flowing("clear_read");
    core_reset_pulse(170.0);
    reg_expect(A_STATUS, ST_CLEARING, ST_CLEARING, "STATUS clearing after core reset");
    reg_refused(1'b0, A_OCTAVE + 16'(8 * 100));
    host_idle(300);
    reg_expect(A_STATUS, 32'h0, ST_CLEARING, "STATUS after the clear that follows reset");
    reg_expect(A_OCTAVE + 16'(8 * 100), 32'h0, 32'hFFFF_FFFF, "octave read after the clear that follows reset");
    freeze_sweep(24);
  endtask

  // ---------------------------------------------------------------------------
  // Run: capture
  // ---------------------------------------------------------------------------
  // Capture addresses of clients of CLIENTS or more hold no samples: a read
  // is refused, or returns the same word before and after the captures.
  logic [31:0] absent_seen [16][128];
  bit          absent_refused [16][128];

  task automatic absent_capture(int client, int sample, bit again);
    logic [31:0] data;
    bit err;
    bit acked;
    access(1'b0, A_CAPTURE + 16'(128 * client + sample), 32'h0, data, err, acked);
    check(acked, $sformatf("capture read of absent client %0d not acknowledged", client));
    if (!again) begin
      absent_seen[client][sample] = data;
      absent_refused[client][sample] = err;
    end else begin
      check(err == absent_refused[client][sample] && (err || data === absent_seen[client][sample]),
            $sformatf("capture of absent client %0d sample %0d: reg_err %0d data %08h, before %0d %08h", client,
                      sample, err, data, absent_refused[client][sample], absent_seen[client][sample]));
    end
  endtask

  // MEAS_START and CAP_ARM in one write, stepped one edge at a time against
  // the frame. With a random reference and SCALE 0, sample 0 is 0 exactly for
  // the clients whose origin is loaded in the capture's first frame: clients
  // 0 to d for a write d edges after a slot-0 edge.
  task automatic arm_sweep(int points);
    logic [31:0] data;
    int first;
    int last;
    int length;
    int offset;
    logic [15:0] zeros;
    bit prefix;
    bit allowed;
    bit seen [CLIENTS + 1];
    int origin;
    timebase = TIMEBASE_HASH;
    hash_key = 64'h2F6B_91C3;
    hash_quiet = 0;
    traffic = TRAFFIC_NONE;
    words_mode = WORDS_ANY;
    reg_write(A_SCALE, 32'h0);
    reg_write(A_CLIENT_EN, 32'h0000_FFFF);
    foreach (seen[n])
      seen[n] = 1'b0;
    for (int i = 0; i < points; i++) begin
      origin = frame_edge((core_e - 1) / CLIENTS + 2);
      wait_core_edge(origin + i - 1);
      reg_write(A_COMMAND, CMD_START | CMD_CAP_ARM);
      write_window(first, last);

      // sample 0 of every client, once the first frame is stored
      wait_core_edge(last + 3 * CLIENTS + 8);
      length = 0;
      zeros = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        reg_read(A_CAPTURE + 16'(128 * c), data);
        zeros[c] = data == 32'h0;
        if (zeros[c] && length == c)
          length++;
      end
      allowed = 1'b0;
      for (int e = first; e <= last; e++)
        allowed |= (e - 1) % CLIENTS == length - 1;
      offset = (first - 1) % CLIENTS;
      prefix = length > 0 && zeros == (16'd1 << length) - 1;
      check(prefix, $sformatf("arm sweep: sample 0 is 0 for clients %03h, no prefix; write %0d..%0d edges after slot 0",
                              zeros, offset, offset + last - first));
      check(!prefix || allowed,
            $sformatf("arm sweep: sample 0 is 0 for clients 0..%0d; write %0d..%0d edges after slot 0", length - 1,
                      offset, offset + last - first));
      if (prefix)
        seen[length] = 1'b1;
    end
    for (int n = 1; n <= CLIENTS; n++)
      check(seen[n], $sformatf("arm sweep: no write gave sample 0 zero for clients 0..%0d alone", n - 1));
  endtask

  task automatic run_capture();
    int span;
    int first_start;
    int last_start;
    int start;
    int old_start;
    int old_base;
    int new_base;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int hits_old;
    int hits_new;
    $readmemh("tb/vectors/capture_expect.hex", vec32);
    lock_setup("tb/vectors/capture_params.hex");
    span = int'(test_word(4));

    // first capture
    wait_frame(int'(test_word(0)));
    arm_capture(first_start, last_start);
    watch_capture(first_start, last_start, "capture 1");
    check_capture(0, int'(test_word(0)), span, first_start, last_start, 1, 5, "capture 1", old_start);
    for (int c = CLIENTS; c < 16; c++)
      for (int j = c % 3; j < 128; j += 11)
        absent_capture(c, j, 1'b0);
    check(core_e < frame_edge(int'(test_word(1))), "capture 1 read too slowly");

    // second capture, with reads of the samples being written
    wait_frame(int'(test_word(1)));
    arm_capture(first_start, last_start);
    watch_capture(first_start, last_start, "capture 2", 1'b1);
    new_base = span * CLIENTS;
    check_capture(new_base, int'(test_word(1)), span, first_start, last_start, 3, 5, "capture 2", start);
    old_base = (old_start - int'(test_word(0))) * CLIENTS;
    hits_old = 0;
    hits_new = 0;
    for (int i = 0; i < live_count; i++) begin
      old_value = vec32[old_base + live_sample[i] * CLIENTS + live_client[i]];
      new_value = vec32[new_base + (start - int'(test_word(1)) + live_sample[i]) * CLIENTS + live_client[i]];
      hits_old += int'(live_value[i] === old_value);
      hits_new += int'(live_value[i] === new_value);
      check(live_value[i] === old_value || live_value[i] === new_value,
            $sformatf("capture read of client %0d sample %0d during its write: %08h, old %08h, new %08h",
                      live_client[i], live_sample[i], live_value[i], old_value, new_value));
    end
    $display("capture: %0d reads during the capture, %0d old, %0d new", live_count, hits_old, hits_new);
    check(live_count >= 50 && hits_new > 10, "too few reads during the capture");

    // third capture restarted while it runs
    wait_frame(int'(test_word(2)));
    arm_capture(first_start, last_start);
    wait_frame(int'(test_word(3)));
    reg_expect(A_STATUS, ST_CAP_RUN, ST_CAP_RUN | ST_CAP_ARM | ST_CAP_DONE, "capture 3 running");
    arm_capture(first_start, last_start);
    watch_capture(first_start, last_start, "capture 3 restarted");
    check_capture(3 * span * CLIENTS, int'(test_word(3)), span, first_start, last_start, 1, 2, "capture 3", start);
    for (int c = CLIENTS; c < 16; c++)
      for (int j = c % 3; j < 128; j += 11)
        absent_capture(c, j, 1'b1);

    // the memory keeps its contents through a core reset, and capture returns to idle
    for (int c = 0; c < CLIENTS; c++)
      for (int j = c % 2; j < 128; j += 17)
        reg_read(A_CAPTURE + 16'(128 * c + j), capture_seen[c][j]);
    core_reset_pulse(200.0);
    reg_expect(A_STATUS, 32'h0, ST_CAP_RUN | ST_CAP_ARM | ST_CAP_DONE, "capture idle after core reset");
    for (int c = 0; c < CLIENTS; c++)
      for (int j = c % 2; j < 128; j += 17)
        reg_expect(A_CAPTURE + 16'(128 * c + j), capture_seen[c][j], 32'hFFFF_FFFF, "capture kept through reset");
    arm_sweep(36);
  endtask

  // ---------------------------------------------------------------------------
  // Run: turnaround
  // ---------------------------------------------------------------------------
  // The programmed TIE is seen only with the two-cycle turnaround; one cycle
  // more or less pairs each update with a neighbour's reference.
  task automatic run_turnaround();
    int first_start;
    int last_start;
    int start;
    int right;
    int arm_frame;
    logic [31:0] data;
    longint programmed;
    $readmemh("tb/vectors/turnaround_expect.hex", vec32);
    lock_setup("tb/vectors/turnaround_params.hex");
    wait_frame(int'(test_word(0)));
    arm_capture(first_start, last_start);
    watch_capture(first_start, last_start, "turnaround 2");
    check_capture(0, int'(test_word(0)), int'(test_word(2)), first_start, last_start, 1, 3, "turnaround 2", start);

    for (int shifted = 0; shifted < 2; shifted++) begin
      arm_frame = int'(test_word(3 + shifted));
      wait_frame(arm_frame - 2);
      turnaround = shifted == 0 ? 1 : 3;
      wait_frame(arm_frame);
      arm_capture(first_start, last_start);
      watch_capture(first_start, last_start, $sformatf("turnaround %0d", turnaround));
      turnaround = 2;
      right = 0;
      for (int c = 0; c < CLIENTS; c++)
        for (int j = c % 4; j < 128; j += 8) begin
          reg_read(A_CAPTURE + 16'(128 * c + j), data);
          for (int frame = first_start + j; frame <= last_start + j; frame++) begin
            programmed = saturate(program_value(c, frame), 32);
            right += int'(data === programmed[31:0]);
          end
        end
      check(right == 0, $sformatf("turnaround %0d: %0d captured TIE samples still equal the program",
                                  shifted == 0 ? 1 : 3, right));
    end
    check_words_flowing("turnaround");
  endtask

  // ---------------------------------------------------------------------------
  // Run: regmap
  // ---------------------------------------------------------------------------
  localparam int RW_COUNT = 8;
  logic [15:0] rw_address [RW_COUNT] = '{A_CLIENT_EN, A_LOOP_GAIN, A_FREQ_INIT, A_TONE_STEP, A_SCALE, A_OCT_CTRL,
                                        A_PRESET_LO, A_PRESET_HI};
  logic [31:0] rw_mask [RW_COUNT] = '{32'((1 << CLIENTS) - 1), 32'h0000_3F3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                     32'h003F_3F3F, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0001};
  logic [31:0] rw_reset [RW_COUNT] = '{32'h0, 32'h0000_0804, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  // Reading a _LO word first makes FRAME_PRESET_HI unambiguous, whether it
  // returns its register or the snapshot.
  task automatic rw_expect(int index, logic [31:0] value, string what);
    logic [31:0] data;
    if (rw_address[index] == A_PRESET_HI)
      reg_read(A_PRESET_LO, data);
    reg_expect(rw_address[index], value, rw_mask[index], what);
  endtask

  task automatic check_reset_values(string what);
    logic [31:0] data;
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, {what, " ID"});
    for (int i = 0; i < RW_COUNT; i++)
      rw_expect(i, rw_reset[i], what);
    reg_expect(A_COMMAND, 32'h0, 32'hFFFF_FFFF, {what, " COMMAND"});
    reg_expect(A_STATUS, 32'h0, 32'h0000_0727 & ~ST_CLEARING, {what, " STATUS"});
    reg_expect(A_FRAME_LO, 32'h0, 32'hFFFF_FFFF, {what, " FRAME_LO"});
    reg_expect(A_FRAME_HI, 32'h0, 32'hFFFF_FFFF, {what, " FRAME_HI"});
    reg_expect(A_CORR_CYCLES, 32'h0, 32'hFFFF_FFFF, {what, " CORR_CYCLES"});
    reg_expect(A_SNAPSHOT_HI, 32'h0, 32'hFFFF_FFFF, {what, " SNAPSHOT_HI"});
  endtask

  task automatic check_client_zero(int client, string what);
    for (int offset = 0; offset < 15; offset++)
      reg_expect(client_reg(client, offset), 32'h0, 32'hFFFF_FFFF, $sformatf("%s client %0d offset %0d", what,
                                                                               client, offset));
  endtask

  task automatic run_regmap();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] kept [RW_COUNT];
    longint value;
    longint expected;
    bit err;
    bit acked;

    // reset values, with the octave engine frozen before its clear ends
    timebase = TIMEBASE_ZERO;
    traffic = TRAFFIC_NONE;
    power_on();
    reg_expect(A_OCT_CTRL, 32'h0, 32'hFFFF_FFFF, "OCT_CTRL reset");
    reg_expect(A_STATUS, ST_CLEARING, 32'hFFFF_FFFF, "STATUS during the clear after reset");
    reg_write(A_OCT_CTRL, 32'd1);
    reg_expect(A_STATUS, ST_CLEARING, ~ST_FROZEN, "STATUS during the clear");
    rw_reset[5] = 32'd1;
    check_reset_values("reset");
    rw_reset[5] = 32'd0;
    for (int c = 0; c < CLIENTS; c++)
      check_client_zero(c, "reset");
    for (int level = 0; level < 32; level++)
      reg_expect(A_OCT_TERMS + 16'(level), 32'h0, 32'hFFFF_FFFF, "OCT_TERMS reset");
    for (int n = 0; n < 6; n++)
      reg_expect(A_OCTAVE + 16'(8 * 37 + n), 32'h0, 32'hFFFF_FFFF, "octave entry after the clear");
    reg_expect(A_STATUS, ST_FROZEN, 32'hFFFF_FFFF, "STATUS frozen after the clear");

    // read and write of every field
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < RW_COUNT; i++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : 32'(hash32(round * 16 + i));
        if (rw_address[i] == A_OCT_CTRL)
          pattern[0] = 1'b1;
        if (rw_address[i] == A_CLIENT_EN)
          pattern = 32'h0;
        reg_write(rw_address[i], pattern);
        kept[i] = pattern;
      end
      for (int i = 0; i < RW_COUNT; i++)
        rw_expect(i, kept[i], $sformatf("round %0d", round));
    end
    // only enabled clients send words, one per frame
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reg_write(A_CLIENT_EN, 32'd1 << bit_index);
      reg_expect(A_CLIENT_EN, 32'd1 << bit_index, rw_mask[0], "CLIENT_EN walking one");
      wait_core_edge(core_e + 2 * CLIENTS);
      for (int c = 0; c < CLIENTS; c++)
        words_of[c] = 0;
      wait_core_edge(core_e + 4 * CLIENTS);
      for (int c = 0; c < CLIENTS; c++)
        check(words_of[c] == (c == bit_index ? 4 : 0),
              $sformatf("client %0d sent %0d words in 4 frames with CLIENT_EN %04h", c, words_of[c], 1 << bit_index));
    end
    reg_write(A_CLIENT_EN, 32'h0);
    kept[0] = 32'h0;

    // refused accesses, which change nothing
    foreach (refused_reads[i])
      reg_refused(1'b0, refused_reads[i]);
    foreach (refused_writes[i])
      reg_refused(1'b1, refused_writes[i], 32'hFFFF_FFFF);
    for (int c = CLIENTS; c < 16; c++)
      for (int offset = 0; offset < 16; offset++) begin
        reg_refused(1'b0, client_reg(c, offset));
        if (offset % 4 == c % 4)
          reg_refused(1'b1, client_reg(c, offset), 32'hFFFF_FFFF);
      end
    for (int i = 0; i < RW_COUNT; i++)
      rw_expect(i, kept[i], "after refused writes");
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
    for (int c = 0; c < CLIENTS; c += CLIENTS - 1) begin
      for (int offset = R_W; offset <= R_PHASE + 1; offset++)
        reg_expect(client_reg(c, offset), 32'h0, 32'hFFFF_FFFF, "W and PHASE of a disabled client without records");
      reg_expect(client_reg(c, R_INTEG), kept[2], 32'hFFFF_FFFF, "INTEG_LO of a disabled client is FREQ_INIT");
      reg_expect(client_reg(c, R_INTEG + 1), 32'h0, 32'hFFFF_FFFF, "INTEG_HI of a disabled client");
      for (int offset = R_I; offset <= R_ORIGIN + 1; offset++)
        reg_expect(client_reg(c, offset), 32'h0, 32'hFFFF_FFFF, "I, Q and ORIGIN without a measurement");
    end

    // back-to-back requests and a host that lowers reg_req late
    host_chain = 1'b1;
    for (int i = 0; i < RW_COUNT; i++)
      rw_expect(i, kept[i], "back-to-back");
    host_chain = 1'b0;
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after back-to-back reads");
    host_slow = 1'b1;
    for (int i = 0; i < RW_COUNT; i++)
      rw_expect(i, kept[i], "slow host");
    reg_write(A_TONE_STEP, 32'h1234_5678);
    reg_expect(A_TONE_STEP, 32'h1234_5678, 32'hFFFF_FFFF, "slow host write");
    host_slow = 1'b0;
    host_idle(4);

    // locked clients with a constant TIE each
    lock_setup("tb/vectors/regmap_params.hex");
    wait_frame(int'(test_word(0)) + 4);
    for (int c = 0; c < CLIENTS; c++) begin
      expected = signed48(params[P_AMPLITUDE + c]);
      reg_read48(client_reg(c, R_TIE), value);
      check(value == expected, $sformatf("client %0d TIE %016h, program %016h", c, value, expected));
      reg_read48(client_reg(c, R_ORIGIN), value);
      check(value == longint'(params[P_OFFSET + c]),
            $sformatf("client %0d ORIGIN %016h, offset %016h", c, value, params[P_OFFSET + c]));
      reg_read48(client_reg(c, R_INTEG), value);
      check(value == LOCK_WORD, $sformatf("client %0d INTEG %016h", c, value));
      reg_expect(client_reg(c, R_FREQ), 32'(LOCK_WORD), 32'hFFFF_FFFF, "FREQ locked");
      check_w_read(c);
      reg_read48(client_reg(c, R_PHASE), value);
      check(value[63:48] == 16'h0 && value[23:0] == 24'h0,
            $sformatf("client %0d PHASE %016h not whole bytes", c, value));
      reg_read48(client_reg(c, R_I), value);
      check(value == 0, $sformatf("client %0d correlator I %016h while armed", c, value));
      reg_read48(client_reg(c, R_Q), value);
      check(value == 0, $sformatf("client %0d correlator Q %016h while armed", c, value));
    end

    // one snapshot register behind every _HI address
    expected = signed48(params[P_AMPLITUDE + 9]);
    reg_read(client_reg(9, R_TIE), data);
    check(data == expected[31:0], "TIE_LO of client 9");
    foreach (high_addresses[i])
      reg_expect(high_addresses[i], expected[63:32], 32'hFFFF_FFFF, "snapshot of client 9 TIE");
    reg_read(client_reg(4, R_ORIGIN), data);
    foreach (high_addresses[i])
      reg_expect(high_addresses[i], 32'(params[P_OFFSET + 4] >> 32), 32'hFFFF_FFFF, "snapshot of client 4 ORIGIN");
    reg_expect(A_STATUS, 32'h1, 32'h3, "STATUS armed");

    // frame counter load and its wrap at 33 bits
    reg_write(A_OCT_CTRL, 32'd1);
    reg_write(A_PRESET_LO, 32'hFFFF_FF80);
    reg_write(A_PRESET_HI, 32'd1);
    reg_write(A_COMMAND, CMD_LOAD);
    host_idle(8);
    reg_expect(A_FRAME_LO, 32'hFFFF_FF80, 32'hFFFF_FFFF, "FRAME_LO after FRAME_LOAD while frozen");
    reg_expect(A_FRAME_HI, 32'd1, 32'hFFFF_FFFF, "FRAME_HI after FRAME_LOAD");
    reg_expect(A_STATUS, ST_FROZEN, ST_FROZEN | ST_CLEARING, "STATUS frozen");
    reg_write(A_OCT_CTRL, 32'd0);
    wait_frame(core_e / CLIENTS + 200);
    reg_write(A_OCT_CTRL, 32'd1);
    host_idle(8);
    reg_read(A_FRAME_LO, data);
    check(data >= 32'd64 && data <= 32'd80, $sformatf("FRAME_LO %08h after the wrap", data));
    reg_expect(A_FRAME_HI, 32'd0, 32'hFFFF_FFFF, "FRAME_HI after the wrap");
    reg_expect(A_SNAPSHOT_HI, 32'd0, 32'hFFFF_FFFF, "snapshot after FRAME_LO");
    check_words_flowing("regmap");
    test_mode_resets();
  endtask

  // In test mode the reset synchronizers are bypassed: each domain is in
  // reset exactly while its port is low. The run ends in test mode.
  task automatic test_mode_resets();
    int cycles;
    logic [3:0] slot;
    traffic = TRAFFIC_NONE;
    host_idle(4);
    test_mode = 1'b1;

    // register side: a request held through the reset is served after it
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= A_ID;
    repeat (8) @(negedge clk_reg);
    #(2.9);
    rst_reg_n = 1'b1;
    host_waiting = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 20);
    check(reg_ack === 1'b1 && reg_err === 1'b0 && reg_rdata === ID_VALUE,
          $sformatf("test mode: request held through a register reset: reg_ack %b reg_err %b data %08h", reg_ack,
                    reg_err, reg_rdata));
    host_waiting = 1'b0;
    reg_req <= 1'b0;
    host_idle(4);

    // core side: in reset at once, out of it at the first edge after the port rises
    @(negedge clk_core);
    #(1.3);
    rst_core_n = 1'b0;
    #(0.5);
    check(dfr_ready === 1'b0 && fw_valid === 1'b0, "test mode: dfr_ready or fw_valid high in core reset");
    repeat (20) @(negedge clk_core);
    check(dfr_ready === 1'b0 && ref_slot === 4'd0, "test mode: core outputs during the core reset");
    #(1.1);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #(0.5);
    check(dfr_ready === 1'b1, "test mode: dfr_ready low at the first edge after the core reset");
    slot = ref_slot;
    for (int i = 0; i < 3; i++) begin
      @(posedge clk_core);
      #(0.5);
      check(ref_slot === slot + 4'd1, $sformatf("test mode: ref_slot %0d after %0d", ref_slot, slot));
      slot = ref_slot;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic [31:0] kept_rw [RW_COUNT];

  // Both ports are released together; the core leaves reset two clk_core
  // edges later and the register side two clk_reg edges later.
  task automatic hold_resets(bit core, bit register, real length);
    if (core)
      rst_core_n = 1'b0;
    if (register)
      rst_reg_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // Release points stay clear of the rising clock edges, where the reset
  // synchronizers would be sampled at the instant the port changes.
  task automatic clear_of_edges();
    while (clock_near_edge())
      #(0.7);
  endtask

  function automatic bit clock_near_edge();
    real core_phase;
    real reg_phase;
    core_phase = $realtime - core_period * $floor($realtime / core_period);
    reg_phase = ($realtime - REG_PHASE) - REG_PERIOD * $floor(($realtime - REG_PHASE) / REG_PERIOD);
    return core_phase > core_period / 2.0 - 0.5 && core_phase < core_period / 2.0 + 0.5 ||
           reg_phase < 0.5 || reg_phase > REG_PERIOD - 0.5;
  endfunction

  task automatic random_registers();
    for (int i = 0; i < RW_COUNT; i++) begin
      kept_rw[i] = 32'($urandom()) & rw_mask[i];
      reg_write(rw_address[i], kept_rw[i]);
    end
    reg_write(A_COMMAND, 32'($urandom_range(31)) & ~CMD_LOAD);
  endtask

  task automatic check_registers(bit core_reset, string what);
    for (int i = 0; i < RW_COUNT; i++)
      rw_expect(i, core_reset ? rw_reset[i] : kept_rw[i], what);
  endtask

  // Everything the core reset returns, with no records since, except the
  // ones the bench counted in w_model
  task automatic check_core_reset(string what);
    check_reset_values(what);
    for (int c = 0; c < CLIENTS; c++) begin
      reg_expect(client_reg(c, R_W), 32'(w_model[c]), 32'hFFFF_FFFF, {what, " W"});
      reg_expect(client_reg(c, R_PHASE), 32'(w_model[c] << 24), 32'hFFFF_FFFF, {what, " PHASE"});
      for (int offset = R_INTEG; offset <= R_FREQ; offset++)
        reg_expect(client_reg(c, offset), 32'h0, 32'hFFFF_FFFF,
                   $sformatf("%s client %0d offset %0d", what, c, offset));
    end
  endtask

  task automatic lock_registers();
    for (int i = 0; i < RW_COUNT; i++)
      kept_rw[i] = rw_reset[i];
    kept_rw[0] = 32'h0000_FFFF;
    kept_rw[2] = params[P_FREQ_INIT][31:0];
    kept_rw[3] = 32'h1357_9BDF;
    kept_rw[4] = params[P_SCALE][31:0];
    kept_rw[6] = 32'hCAFE_0001;
    reg_write(A_TONE_STEP, kept_rw[3]);
    reg_write(A_PRESET_LO, kept_rw[6]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_traffic
  // ---------------------------------------------------------------------------
  task automatic run_reset_traffic();
    logic [31:0] data;
    logic [31:0] first_value;
    bit err;
    bit acked;
    int first_latency;
    longint value;
    lock_setup("tb/vectors/regmap_params.hex");
    lock_registers();
    wait_frame(int'(test_word(0)) + 4);

    // register reset alone, with a read outstanding and a read in the first
    // cycle after it ends
    fork
      access(1'b0, A_FREQ_INIT, 32'h0, data, err, acked);
      begin
        repeat (3) @(posedge clk_reg);
        #(4.1);
        hold_resets(1'b0, 1'b1, 160.0);
      end
    join
    check(!acked, "register reset: the outstanding read was acknowledged");
    reg_expect(A_SCALE, kept_rw[4], 32'hFFFF_FFFF, "first read after the register reset");
    check_registers(1'b0, "after the register reset");
    for (int c = 0; c < CLIENTS; c += 3) begin
      reg_read48(client_reg(c, R_TIE), value);
      check(value == signed48(params[P_AMPLITUDE + c]), $sformatf("client %0d TIE after the register reset", c));
    end

    // core reset alone: a refused write while it lasts, a write in the first
    // register cycle after it ends, a record in the first cycle of dfr_ready
    first_record_client = 6;
    first_record_bytes = 1234;
    @(negedge clk_core);
    #(2.3);
    rst_core_n = 1'b0;
    traffic = TRAFFIC_NONE;
    host_idle(4);
    access(1'b1, A_OCT_CTRL, 32'h1, data, err, acked);
    check(acked && err && last_latency <= 3, $sformatf("write in core reset: acked %0d reg_err %0d after %0d cycles",
                                                       acked, err, last_latency));
    #(83.0);
    clear_of_edges();
    rst_core_n = 1'b1;
    first_value = 32'h2468_ACE0;
    access(1'b1, A_TONE_STEP, first_value, data, err, acked);
    check(acked, "write in the first cycle after the core reset not acknowledged");
    $display("reset_traffic: write in the first cycle after the core reset: reg_err %0d after %0d cycles", err,
             last_latency);
    wait_core_edge(1);
    host_idle(4);
    rw_reset[3] = err ? 32'h0 : first_value;
    check_core_reset("after the core reset");
    rw_reset[3] = 32'h0;
    check(w_model[6] == 1234, "record in the first cycle of dfr_ready not counted by the bench");
    first_record_client = -1;

    // the loops lock again
    traffic = TRAFFIC_LOCK;
    lock_configure(1'b0, 1'b1, 0);
    lock_registers();
    wait_frame(core_e / CLIENTS + 40);

    // both resets, with a read in the first register cycle after they end
    @(negedge clk_reg);
    #(7.7);
    traffic = TRAFFIC_NONE;
    hold_resets(1'b1, 1'b1, 190.0);
    access(1'b0, A_ID, 32'h0, data, err, acked);
    check(acked && (err || data == ID_VALUE), $sformatf("first read after both resets: acked %0d reg_err %0d data %08h",
                                                           acked, err, data));
    wait_core_edge(1);
    host_idle(4);
    check_core_reset("after both resets");

    // minimum resets from random register contents and traffic
    for (int round = 0; round < 9; round++) begin
      bit core;
      bit register;
      traffic = TRAFFIC_RANDOM;
      timebase = TIMEBASE_HASH;
      words_mode = WORDS_ANY;
      random_registers();
      core = round % 3 != 1;
      register = round % 3 != 0;
      fork
        access(1'b0, client_reg(round, R_W), 32'h0, data, err, acked);
        begin
          #($urandom_range(400) * 1.0 + 0.37);
          if (core)
            traffic = TRAFFIC_NONE;
          hold_resets(core, register, 160.0);
        end
      join
      host_idle(1);
      if (core) begin
        wait_core_edge(1);
        host_idle(4);
        check_core_reset($sformatf("round %0d after a %s reset of 160 ns", round, register ? "double" : "core"));
      end else begin
        check_registers(1'b0, $sformatf("round %0d after a register reset of 160 ns", round));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_sweep
  // ---------------------------------------------------------------------------
  // The request leaves at a falling clk_reg edge and the reset asserts
  // `offset` ns from it, so stepping the offset by a fraction of both periods
  // puts the reset in every clk_reg and clk_core cycle of the access. The
  // read targets LOOP_GAIN and the write FREQ_INIT.
  logic [31:0] sweep_loop = 32'h0000_2A15;
  logic [31:0] sweep_old = 32'h0;
  int          sweep_points = 0;
  int          sweep_refused = 0;
  int          sweep_lost = 0;
  int          sweep_after = 0;

  task automatic sweep_point(bit core, bit register, bit write, real offset);
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    bit acked;
    real lead;
    string what;
    what = $sformatf("%s reset %0.1f ns from a %s", core && register ? "double" : core ? "core" : "register", offset,
                     write ? "write" : "read");
    value = 32'(hash32(sweep_points * 977 + 13));
    sweep_points++;
    lead = 5.0 * REG_PERIOD;
    while (lead + offset < REG_PERIOD)
      lead += REG_PERIOD;
    @(negedge clk_reg);
    fork
      begin
        #(lead - 1.0);
        access(write, write ? A_FREQ_INIT : A_LOOP_GAIN, value, data, err, acked, 60);
      end
      begin
        #(lead + offset);
        hold_resets(core, register, 160.0);
      end
    join

    // outcome of the access that the reset met, or that followed it; the
    // host drops a request that meets a register reset
    if (register && offset >= 0.0) begin
      if (acked)
        check(!err && (write || data == sweep_loop),
              $sformatf("%s: acknowledged before the reset with reg_err %0d data %08h", what, err, data));
    end else if (core && (acked || !register)) begin
      check(acked, {what, ": no acknowledge after a core reset"});
      if (acked && !err && !write)
        check(data == (offset < 0.0 ? 32'h0000_0804 : sweep_loop),
              $sformatf("%s: read data %08h without reg_err", what, data));
      if (!register && offset >= -160.0 && offset <= -70.0)
        check(acked && err && last_latency <= 3,
              $sformatf("%s: request in core reset gave reg_err %0d after %0d cycles", what, err, last_latency));
      if (offset < -160.0 && last_request_edge > 10)
        check(acked && !err, $sformatf("%s: request %0d core cycles after dfr_ready gave reg_err %0d", what,
                                       last_request_edge - 1, err));
    end
    sweep_refused += int'(acked && err);
    sweep_lost += int'(!acked);

    // the bridge works again and the write has the allowed effect
    if (core) begin
      traffic = TRAFFIC_NONE;
      wait_core_edge(1);
      host_idle(4);
      reg_expect(A_LOOP_GAIN, 32'h0000_0804, 32'hFFFF_FFFF, {what, ": LOOP_GAIN after core reset"});
      // only a write that completed after the release may remain
      reg_expect(A_FREQ_INIT, write && acked && !err && offset < 0.0 ? value : 32'h0, 32'hFFFF_FFFF,
                 {what, ": FREQ_INIT after core reset"});
      reg_write(A_LOOP_GAIN, sweep_loop);
      sweep_old = write && acked && !err && offset < 0.0 ? value : 32'h0;
      sweep_after += int'(acked && !err && offset < 0.0);
      traffic = TRAFFIC_RANDOM;
    end else begin
      reg_expect(A_LOOP_GAIN, sweep_loop, 32'hFFFF_FFFF, {what, ": first read after the register reset"});
      reg_read(A_FREQ_INIT, data);
      if (write)
        check(data == value || data == sweep_old && !(acked && !err),
              $sformatf("%s: FREQ_INIT %08h, old %08h, written %08h, acked %0d", what, data, sweep_old, value, acked));
      else
        check(data == sweep_old, $sformatf("%s: FREQ_INIT %08h changed by a read", what, data));
      sweep_old = data;
    end
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    bit err;
    bit acked;
    int span [2];
    timebase = TIMEBASE_HASH;
    traffic = TRAFFIC_RANDOM;
    random_rate = 60;
    power_on();
    random_registers();
    reg_write(A_LOOP_GAIN, sweep_loop);
    reg_read(A_FREQ_INIT, sweep_old);
    for (int write = 0; write < 2; write++) begin
      access(write[0], write[0] ? A_FREQ_INIT : A_LOOP_GAIN, sweep_old, data, err, acked);
      span[write] = last_latency;
    end
    $display("reset_sweep: read takes %0d and write %0d register cycles", span[0], span[1]);
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (real offset = kind == 1 ? -100.0 : -300.0; offset < REG_PERIOD * (span[write] + 3);
             offset += offset < -100.0 ? 3.7 : 2.9)
          sweep_point(kind != 1, kind != 0, write[0], offset);
    $display("reset_sweep: %0d points, %0d refused, %0d without acknowledge, %0d completed after the core reset",
             sweep_points, sweep_refused, sweep_lost, sweep_after);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  // The watchdog allows each run about twice its simulated time.
  real watchdog_us = 3000.0;

  initial begin : watchdog
    #(1.0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s hung at %0.3f us", test_name, $realtime / 1000.0);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload":      watchdog_us = 320.0;
      "octave":        watchdog_us = 1650.0;
      "wrap":          watchdog_us = 1500.0;
      "reset_sweep":   watchdog_us = 1350.0;
      "clear_read":    watchdog_us = 500.0;
      "recovery":      watchdog_us = 200.0;
      "integrator":    watchdog_us = 60.0;
      "tone":          watchdog_us = 2350.0;
      "regmap":        watchdog_us = 330.0;
      "capture":       watchdog_us = 1050.0;
      "turnaround":    watchdog_us = 460.0;
      "reset_traffic": watchdog_us = 540.0;
      default: ;
    endcase
    case (test_name)
      "workload":      run_workload();
      "octave":        run_octave();
      "wrap":          run_wrap();
      "reset_sweep":   run_reset_sweep();
      "clear_read":    run_clear_read();
      "recovery":      run_recovery();
      "integrator":    run_integrator();
      "tone":          run_tone();
      "regmap":        run_regmap();
      "capture":       run_capture();
      "turnaround":    run_turnaround();
      "reset_traffic": run_reset_traffic();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
