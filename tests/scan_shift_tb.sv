// =============================================================================
// scan_shift_tb.sv : shift test of the eight scan chains
// =============================================================================
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int PERIOD     = 40;
  localparam int MAX_PULSES = 16384;
  localparam int HOLD       = 3;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------
  logic              clk_core = 1'b0;
  logic              clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  derby_dmap dut (
      .clk_core   (clk_core),
      .clk_reg    (clk_reg),
      .rst_core_n (1'b1),
      .rst_reg_n  (1'b1),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out),
      .dfr_valid  (1'b0),
      .dfr_data   (64'd0),
      .dfr_ready  (),
      .ref_phase  (48'd0),
      .ref_slot   (),
      .fw_valid   (),
      .fw_client  (),
      .fw_word    (),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (16'd0),
      .reg_wdata  (32'd0),
      .reg_ack    (),
      .reg_err    (),
      .reg_rdata  ()
  );

  // ---------------------------------------------------------------------------
  // Chain table and patterns
  // ---------------------------------------------------------------------------
  // domain is 0 for clk_core and 1 for clk_reg. pattern[n][i] is the bit on
  // scan_in[n] at the chain's pulse i + 1, observed[n][p] is scan_out[n] after
  // pulse p.
  int                    length     [CHAINS];
  int                    domain     [CHAINS];
  int                    pulses     [CHAINS];
  logic [31:0]           lfsr       [CHAINS];
  logic [MAX_PULSES-1:0] pattern    [CHAINS];
  logic [MAX_PULSES-1:0] observed   [CHAINS];
  string                 clock_name [2] = '{"clk_core", "clk_reg"};
  int                    margin;
  int                    seed;
  bit                    setup_error = 1'b0;

  function automatic logic next_bit(int chain);
    logic out;
    out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // Pulses after which scan_in[source] reappears on scan_out[chain], or 0
  function automatic int follows(int chain, int source);
    int last;
    bit matched;
    last = pulses[chain];
    for (int delay = 1; delay <= last - margin; delay++) begin
      matched = 1'b1;
      for (int p = delay; p <= last && matched; p++) begin
        if (observed[chain][p] !== pattern[source][p - delay]) matched = 1'b0;
      end
      if (matched) return delay;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each clock is held for HOLD cycles once, clk_reg first, so a chain that
  // shifts on the other clock loses step with its own pattern.
  int  needed;
  int  cycle;
  bit  pulse [2];
  bit  done;
  int  value;

  initial begin
    if (!$value$plusargs("margin=%d", margin)) margin = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    needed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", n), value) || value < 1) begin
        $display("scan_shift: error: no length for chain %0d", n);
        setup_error = 1'b1;
      end
      length[n] = value;
      value = -1;
      if (!$value$plusargs($sformatf("domain%0d=%%d", n), value) || value < 0 || value > 1) begin
        $display("scan_shift: error: no clock for chain %0d", n);
        setup_error = 1'b1;
      end
      domain[n] = value;
      if (2 * length[n] + margin + HOLD + 1 >= MAX_PULSES) begin
        $display("scan_shift: error: chain %0d is longer than the testbench allows", n);
        setup_error = 1'b1;
      end
      if (2 * length[n] + margin > needed) needed = 2 * length[n] + margin;
      pulses[n] = 0;
      lfsr[n] = 32'h1 + seed * 32'h9e37_79b9 + n * 32'h7f4a_7c15;
      if (lfsr[n] == 32'h0) lfsr[n] = 32'h1;
      pattern[n] = '0;
      observed[n] = 'x;
    end
    if (setup_error) begin
      $display("SCAN_SHIFT ERROR");
      $finish;
    end

    for (int n = 0; n < CHAINS; n++) begin
      pattern[n][0] = next_bit(n);
      scan_in[n] = pattern[n][0];
    end
    #(PERIOD / 2);

    cycle = 0;
    done = 1'b0;
    while (!done) begin
      pulse[0] = !(cycle >= 200 && cycle < 200 + HOLD);
      pulse[1] = !(cycle >= 100 && cycle < 100 + HOLD);
      clk_core = pulse[0];
      clk_reg  = pulse[1];

      #(PERIOD / 8);
      for (int n = 0; n < CHAINS; n++) begin
        if (pulse[domain[n]]) begin
          pulses[n]++;
          observed[n][pulses[n]] = scan_out[n];
        end
      end

      #(PERIOD / 8);
      for (int n = 0; n < CHAINS; n++) begin
        if (pulse[domain[n]]) begin
          pattern[n][pulses[n]] = next_bit(n);
          scan_in[n] = pattern[n][pulses[n]];
        end
      end

      #(PERIOD / 4);
      clk_core = 1'b0;
      clk_reg  = 1'b0;
      #(PERIOD / 2);

      cycle++;
      done = 1'b1;
      for (int n = 0; n < CHAINS; n++) begin
        if (pulses[n] < needed) done = 1'b0;
      end
    end

    check_chains();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // After pulse p the last flop of a chain of length L holds the bit of pulse
  // p - L + 1, which is pattern index p - L.
  task automatic check_chains();
    int compared;
    int mismatches;
    int unknown;
    int first_bad;
    int delay;
    bit failed;
    string note;
    logic sample;
    failed = 1'b0;
    for (int n = 0; n < CHAINS; n++) begin
      compared = 0;
      mismatches = 0;
      unknown = 0;
      first_bad = 0;
      for (int p = length[n]; p <= pulses[n]; p++) begin
        compared++;
        sample = observed[n][p];
        if (sample !== 1'b0 && sample !== 1'b1) begin
          unknown++;
          if (first_bad == 0) first_bad = p;
        end else if (sample !== pattern[n][p - length[n]]) begin
          mismatches++;
          if (first_bad == 0) first_bad = p;
        end
      end

      note = "";
      if (compared < length[n] + margin) note = " too few bits compared";
      if (mismatches || unknown || compared < length[n] + margin) begin
        failed = 1'b1;
        for (int m = 0; m < CHAINS && note == ""; m++) begin
          delay = follows(n, m);
          if (delay) note = $sformatf(" scan_in[%0d] reappears after %0d", m, delay);
        end
        if (note == "") note = " no scan_in reappears";
        $display("scan_shift: chain %0d %s length %0d compared %0d mismatches %0d unknown %0d first %0d FAIL%s",
                 n, clock_name[domain[n]], length[n], compared, mismatches, unknown,
                 first_bad, note);
      end else begin
        $display("scan_shift: chain %0d %s length %0d compared %0d mismatches 0 unknown 0 first 0 PASS",
                 n, clock_name[domain[n]], length[n], compared);
      end
    end
    $display("scan_shift: %0d cycles at %0d ns", cycle, PERIOD);
    if (failed) $display("SCAN_SHIFT FAIL");
    else $display("SCAN_SHIFT PASS");
  endtask

endmodule
