// ==============================================================================
// scan_engine_tb.sv : scan shift bench of the engine netlist
// ==============================================================================

`timescale 1ns / 1ps

module scan_engine_tb;

    logic       clk;
    logic [1:0] scan_in;
    logic [1:0] scan_out;

    ldpc_engine u_dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .in_valid     (1'b0),
        .in_last      (1'b0),
        .in_abort     (1'b0),
        .in_tag       (4'd0),
        .in_data      (64'd0),
        .in_credit    (),
        .out_req      (),
        .out_grant    (1'b0),
        .out_valid    (),
        .out_last     (),
        .out_tag      (),
        .out_data     (),
        .out_iter     (),
        .out_pass     (),
        .cfg_iter_cap (5'd20),
        .stat_busy    (),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    scan_stream #(
        .Chains (2)
    ) u_stream (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
