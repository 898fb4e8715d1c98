// ==============================================================================
// xprop_engine_tb.sv : unknown-state check of the engine netlist
// ==============================================================================

`timescale 1ns / 1ps

module xprop_engine_tb;

    localparam real Period       = 8.333;
    localparam int  ResetCycles  = 8;
    localparam int  SettleCycles = 4;
    localparam int  CheckCycles  = 200;

    logic        clk;
    logic        rst_n;
    logic        in_valid;
    logic        in_last;
    logic        in_abort;
    logic [3:0]  in_tag;
    logic [63:0] in_data;
    logic        in_credit;
    logic        out_req;
    logic        out_valid;
    logic        out_last;
    logic [3:0]  out_tag;
    logic [63:0] out_data;
    logic [4:0]  out_iter;
    logic        out_pass;
    logic        stat_busy;
    logic [1:0]  scan_out;

    ldpc_engine u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_last      (in_last),
        .in_abort     (in_abort),
        .in_tag       (in_tag),
        .in_data      (in_data),
        .in_credit    (in_credit),
        .out_req      (out_req),
        .out_grant    (1'b0),
        .out_valid    (out_valid),
        .out_last     (out_last),
        .out_tag      (out_tag),
        .out_data     (out_data),
        .out_iter     (out_iter),
        .out_pass     (out_pass),
        .cfg_iter_cap (5'd20),
        .stat_busy    (stat_busy),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out)
    );

    always begin
        clk = 1'b0;
        #(Period / 2.0);
        clk = 1'b1;
        #(Period / 2.0);
    end

    // Control outputs
    // out_data is checked as well, because the interface holds it at 0
    // while out_valid is low.
    logic       checking = 1'b0;
    logic [8:0] failed;

    xprop_monitor #(.Name("in_credit"), .Width(1))  u_in_credit (.enable(checking), .value(in_credit), .failed(failed[0]));
    xprop_monitor #(.Name("out_req"),   .Width(1))  u_out_req   (.enable(checking), .value(out_req),   .failed(failed[1]));
    xprop_monitor #(.Name("out_valid"), .Width(1))  u_out_valid (.enable(checking), .value(out_valid), .failed(failed[2]));
    xprop_monitor #(.Name("out_last"),  .Width(1))  u_out_last  (.enable(checking), .value(out_last),  .failed(failed[3]));
    xprop_monitor #(.Name("out_tag"),   .Width(4))  u_out_tag   (.enable(checking), .value(out_tag),   .failed(failed[4]));
    xprop_monitor #(.Name("out_iter"),  .Width(5))  u_out_iter  (.enable(checking), .value(out_iter),  .failed(failed[5]));
    xprop_monitor #(.Name("out_pass"),  .Width(1))  u_out_pass  (.enable(checking), .value(out_pass),  .failed(failed[6]));
    xprop_monitor #(.Name("stat_busy"), .Width(1))  u_stat_busy (.enable(checking), .value(stat_busy), .failed(failed[7]));
    xprop_monitor #(.Name("out_data"),  .Width(64)) u_out_data  (.enable(checking), .value(out_data),  .failed(failed[8]));

    int credits = 0;

    always @(posedge clk) begin
        if (checking && in_credit === 1'b1) begin
            credits = credits + 1;
        end
    end

    initial begin
        rst_n    = 1'b0;
        in_valid = 1'b0;
        in_last  = 1'b0;
        in_abort = 1'b0;
        in_tag   = 4'd0;
        in_data  = 64'd0;

        // Reset, then release through the engine's synchronizer
        repeat (ResetCycles) @(negedge clk);
        rst_n = 1'b1;
        repeat (SettleCycles) @(negedge clk);
        $display("xprop: checking from %0.3f ns", $realtime);
        checking = 1'b1;

        // Idle, then a stream of three words that is dropped
        repeat (20) @(negedge clk);
        for (int word = 0; word < 4; word++) begin
            in_valid = 1'b1;
            in_abort = logic'(word == 3);
            in_tag   = 4'd5;
            in_data  = {16{4'(word + 1)}};
            @(negedge clk);
        end
        in_valid = 1'b0;
        in_abort = 1'b0;
        repeat (CheckCycles - 24) @(negedge clk);

        // The dropped stream returns its credit
        checking = 1'b0;
        #1;
        $display("xprop: %0d credit pulses", credits);
        $display("xprop: %0s", failed == '0 && credits == 1 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
