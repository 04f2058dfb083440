// =============================================================================
// dmap_sram_2p.sv : 512x32 two-port SRAM with registered read data
// =============================================================================

module dmap_sram_2p (
    input  logic        clk,
    input  logic        a_enable,
    input  logic        a_write_enable,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_write_data,
    input  logic [31:0] a_write_mask,
    output logic [31:0] a_read_data,
    input  logic        b_write_enable,
    input  logic [8:0]  b_address,
    input  logic [31:0] b_write_data,
    input  logic [31:0] b_write_mask
);

    logic [31:0] macro_read_data;
    logic [31:0] unused_b_dout;

    // Port A reads and writes, port B only writes
    // A_DLY and B_DLY are tied high as the macro datasheet requires.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write_enable),
        .A_REN       (a_enable & ~a_write_enable),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (a_write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_write_enable),
        .B_WEN       (b_write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_b_dout),
        .B_BM        (b_write_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read data register at the macro pins
    // The slow-corner clock-to-output is 6.6 to 6.9 ns, so no logic may stand before this flop.
    always_ff @(posedge clk) begin
        a_read_data <= macro_read_data;
    end

endmodule
