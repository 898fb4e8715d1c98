// ==============================================================================
// scan_pool_tb.sv : scan shift bench of the top netlist
// ==============================================================================

`timescale 1ns / 1ps

module scan_pool_tb;

    logic       scan_clk;
    logic [9:0] scan_in;
    logic [9:0] scan_out;

    // Shift mode: every clock from scan_clk, every reset from core_rst_n
    ldpc_pool u_dut (
        .ref_clk    (1'b0),
        .core_rst_n (1'b1),
        .pll_bypass (1'b0),
        .llr_clk    (),
        .llr_valid  (1'b0),
        .llr_ready  (),
        .llr_last   (1'b0),
        .llr_data   (128'd0),
        .dec_clk    (),
        .dec_valid  (),
        .dec_ready  (1'b0),
        .dec_last   (),
        .dec_data   (),
        .dec_iter   (),
        .dec_pass   (),
        .ring_clk   (1'b0),
        .ring_rst_n (1'b1),
        .ring_cs_n  (1'b1),
        .ring_sdi   (1'b0),
        .ring_sdo   (),
        .scan_clk   (scan_clk),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_stream #(
        .Chains (10)
    ) u_stream (
        .clk      (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
