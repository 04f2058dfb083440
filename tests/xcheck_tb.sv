// =============================================================================
// xcheck_tb.sv : four-state check of outputs and octave ports
// =============================================================================
`timescale 1ns / 1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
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
  // Clocks and resets
  // ---------------------------------------------------------------------------
  // Both resets are low from time 0, as at power-up.
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  always #4.3475 clk_core = ~clk_core;

  initial begin
    #3.219;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Icarus gives $isunknown of a concatenation as 1, so a reduction is used.
  `define UNKNOWN(value) ((^(value)) === 1'bx)

  // A domain's outputs are judged from the first edge of its clock at which
  // its reset port is low, so the reset has acted.
  bit     core_acted = 1'b0;
  bit     reg_acted = 1'b0;
  int     core_samples = 0;
  int     reg_samples = 0;
  int     unknown = 0;
  int     collisions = 0;
  int     octave_count_done = 0;
  longint core_cycles = 0;

  task automatic flag(string what);
    unknown++;
    if (unknown <= 10)
      $display("xcheck: %s unknown at %0.1f ns", what, $realtime);
  endtask

  always @(posedge clk_core) begin
    core_cycles++;
    if (rst_core_n === 1'b0)
      core_acted <= 1'b1;
  end

  always @(posedge clk_reg)
    if (rst_reg_n === 1'b0)
      reg_acted <= 1'b1;

  always @(negedge clk_core) begin
    if (core_acted) begin
      core_samples++;
      if (`UNKNOWN({dfr_ready, fw_valid, ref_slot}))
        flag($sformatf("dfr_ready %b fw_valid %b ref_slot %b", dfr_ready, fw_valid, ref_slot));
      if (`UNKNOWN(scan_out))
        flag($sformatf("scan_out %b", scan_out));
      if (fw_valid === 1'b1 && `UNKNOWN({fw_client, fw_word}))
        flag($sformatf("frequency word %h of client %h", fw_word, fw_client));
    end
  end

  always @(negedge clk_reg) begin
    if (reg_acted) begin
      reg_samples++;
      if (`UNKNOWN({reg_ack, reg_err}))
        flag($sformatf("reg_ack %b reg_err %b", reg_ack, reg_err));
    end
  end

  // Octave macros: a port A read never meets a port B write of its address
  `define OCTAVE_PORTS(n) \
    always @(posedge clk_core) \
      if (dut.u_octave.u_octave_sram_``n.u_macro.A_MEN === 1'b1 && \
          dut.u_octave.u_octave_sram_``n.u_macro.A_REN === 1'b1 && \
          dut.u_octave.u_octave_sram_``n.u_macro.B_MEN === 1'b1 && \
          dut.u_octave.u_octave_sram_``n.u_macro.B_WEN === 1'b1 && \
          dut.u_octave.u_octave_sram_``n.u_macro.A_ADDR === dut.u_octave.u_octave_sram_``n.u_macro.B_ADDR) begin \
        collisions++; \
        if (collisions <= 10) \
          $display("xcheck: octave macro %0d read and written at entry %0d at %0.1f ns", n, \
                   dut.u_octave.u_octave_sram_``n.u_macro.A_ADDR, $realtime); \
      end

  `OCTAVE_PORTS(0)
  `OCTAVE_PORTS(1)
  `OCTAVE_PORTS(2)
  `OCTAVE_PORTS(3)
  `OCTAVE_PORTS(4)
  `OCTAVE_PORTS(5)

  // ---------------------------------------------------------------------------
  // Deframer and timebase
  // ---------------------------------------------------------------------------
  // Records for all 16 client numbers, absent clients included
  integer seed = 7;

  always @(negedge clk_core) begin
    dfr_valid <= ($random(seed) & 3) != 0;
    dfr_data <= {$random(seed), $random(seed)};
    dfr_data[15:0] <= 16'($random(seed) & 16'h01FF);
    ref_phase <= {$random(seed), $random(seed)};
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------
  int host_errors = 0;

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] data, input bit mapped);
    int cycles;
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 64);
    if (reg_ack !== 1'b1) begin
      host_errors++;
      $display("xcheck: access of %h not acknowledged", addr);
    end else if (!we && mapped && reg_err === 1'b0 && `UNKNOWN(reg_rdata)) begin
      flag($sformatf("read data %h of %h", reg_rdata, addr));
    end
    reg_req <= 1'b0;
    @(negedge clk_reg);
  endtask

  task automatic configure();
    access(1'b1, 16'h0002, 32'h0000_0703, 1'b1);
    access(1'b1, 16'h0003, 32'h0C80_0000, 1'b1);
    access(1'b1, 16'h0004, 32'h0123_4567, 1'b1);
    access(1'b1, 16'h0005, 32'h0014_100C, 1'b1);
    access(1'b1, 16'h0001, 32'h0000_FFFF, 1'b1);
    access(1'b1, 16'h0006, 32'h0000_0009, 1'b1);
  endtask

  // Reads that must return known data, and refused accesses
  task automatic read_back();
    for (int a = 0; a < 15; a++)
      access(1'b0, 16'(a), 32'h0, 1'b1);
    for (int a = 0; a < 15; a++) begin
      access(1'b0, 16'h0100 + 16'(a), 32'h0, 1'b1);
      access(1'b0, 16'h01B0 + 16'(a), 32'h0, 1'b1);
    end
    access(1'b0, 16'h0200, 32'h0, 1'b1);
    access(1'b0, 16'h021F, 32'h0, 1'b1);
    access(1'b0, 16'h01C0, 32'h0, 1'b0);
    access(1'b1, 16'h0000, 32'hFFFF_FFFF, 1'b0);
    access(1'b0, 16'h2000, 32'h0, 1'b0);
  endtask

  // Word 0 reads of octave entries that the engine updates, at every phase
  // of the frame, with their latched words
  task automatic octave_reads(int count);
    int entry;
    for (int i = 0; i < count; i++) begin
      entry = 32 * int'((core_cycles + 5 + i % 7) % 12) + (i % 3 == 0 ? 0 : i % 3 == 1 ? 1 : 2);
      access(1'b0, 16'h1000 + 16'(8 * entry), 32'h0, 1'b1);
      access(1'b0, 16'h1000 + 16'(8 * entry + 3), 32'h0, 1'b1);
      octave_count_done++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int octave_count = 80;

  initial begin
    void'($value$plusargs("octave_reads=%d", octave_count));
    #200.0;
    rst_reg_n = 1'b1;
    #13.1;
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    configure();
    read_back();

    // core reset while records flow, then both resets
    #101.3;
    rst_core_n = 1'b0;
    #170.0;
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    configure();
    read_back();
    #57.7;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #190.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    configure();

    // wait for the octave clear, then read entries while the engine runs
    repeat (300) @(negedge clk_reg);
    access(1'b1, 16'h0008, 32'h0, 1'b1);
    octave_reads(octave_count);
    read_back();

    $display("xcheck: %0d core cycles, %0d core and %0d register samples, %0d octave reads", core_cycles,
             core_samples, reg_samples, octave_count_done);
    $display("xcheck: %0d unknown outputs, %0d octave port collisions, %0d host errors", unknown, collisions,
             host_errors);
    if (unknown == 0 && collisions == 0 && host_errors == 0 && core_samples > 100 && reg_samples > 100)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
