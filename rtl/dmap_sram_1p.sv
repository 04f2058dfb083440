// =============================================================================
// dmap_sram_1p.sv : 512x64 single-port SRAM with registered read data
// =============================================================================

module dmap_sram_1p (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    logic [63:0] macro_read_data;

    // A_DLY is tied high as the macro datasheet requires.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (enable & ~write_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data register at the macro pins
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
