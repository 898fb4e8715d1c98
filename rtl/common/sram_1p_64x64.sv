// ==============================================================================
// sram_1p_64x64.sv : wrapper for the 64x64 single-port SRAM
// ==============================================================================

module sram_1p_64x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Delay select high, BIST port parked
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
