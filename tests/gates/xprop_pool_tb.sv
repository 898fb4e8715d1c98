// ==============================================================================
// xprop_pool_tb.sv : unknown-state check of the top netlist
// ==============================================================================

`timescale 1ns / 1ps

module xprop_pool_tb;

    localparam real RefPeriod   = 40.0;
    localparam real RingPeriod  = 50.0;
    localparam int  ResetCycles = 8;
    localparam real ReadyLimit  = 10000.0;
    localparam int  CheckCycles = 120;

    logic         ref_clk;
    logic         ring_clk;
    logic         core_rst_n;
    logic         ring_rst_n;
    logic         pll_bypass;
    logic         llr_clk;
    logic         llr_valid;
    logic         llr_ready;
    logic         llr_last;
    logic [127:0] llr_data;
    logic         dec_clk;
    logic         dec_valid;
    logic         dec_last;
    logic [63:0]  dec_data;
    logic [4:0]   dec_iter;
    logic         dec_pass;
    logic         ring_cs_n;
    logic         ring_sdo;
    logic [9:0]   scan_out;

    // dec_ready stays low, so that no transfer can clear an unknown dec_valid
    ldpc_pool u_dut (
        .ref_clk    (ref_clk),
        .core_rst_n (core_rst_n),
        .pll_bypass (pll_bypass),
        .llr_clk    (llr_clk),
        .llr_valid  (llr_valid),
        .llr_ready  (llr_ready),
        .llr_last   (llr_last),
        .llr_data   (llr_data),
        .dec_clk    (dec_clk),
        .dec_valid  (dec_valid),
        .dec_ready  (1'b0),
        .dec_last   (dec_last),
        .dec_data   (dec_data),
        .dec_iter   (dec_iter),
        .dec_pass   (dec_pass),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_cs_n  (ring_cs_n),
        .ring_sdi   (1'b0),
        .ring_sdo   (ring_sdo),
        .scan_clk   (1'b0),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (10'd0),
        .scan_out   (scan_out)
    );

    always begin
        ref_clk = 1'b0;
        #(RefPeriod / 2.0);
        ref_clk = 1'b1;
        #(RefPeriod / 2.0);
    end

    always begin
        ring_clk = 1'b0;
        #(RingPeriod / 2.0);
        ring_clk = 1'b1;
        #(RingPeriod / 2.0);
    end

    // Control outputs
    logic       checking = 1'b0;
    logic [4:0] failed;

    xprop_monitor #(.Name("llr_ready"), .Width(1)) u_llr_ready (.enable(checking), .value(llr_ready), .failed(failed[0]));
    xprop_monitor #(.Name("dec_valid"), .Width(1)) u_dec_valid (.enable(checking), .value(dec_valid), .failed(failed[1]));
    xprop_monitor #(.Name("ring_sdo"),  .Width(1)) u_ring_sdo  (.enable(checking), .value(ring_sdo),  .failed(failed[2]));
    xprop_monitor #(.Name("llr_clk"),   .Width(1)) u_llr_clk   (.enable(checking), .value(llr_clk),   .failed(failed[3]));
    xprop_monitor #(.Name("dec_clk"),   .Width(1)) u_dec_clk   (.enable(checking), .value(dec_clk),   .failed(failed[4]));

    // Sideband of the decoded port, reported only
    xprop_monitor #(.Name("dec_last"),  .Width(1)) u_dec_last  (.enable(checking), .value(dec_last),  .failed());
    xprop_monitor #(.Name("dec_iter"),  .Width(5)) u_dec_iter  (.enable(checking), .value(dec_iter),  .failed());
    xprop_monitor #(.Name("dec_pass"),  .Width(1)) u_dec_pass  (.enable(checking), .value(dec_pass),  .failed());

    logic [31:0] ring_word;
    int          ready_seen;

    // Ring read of 33 edges, so that no update follows
    task automatic ring_read(string label);
        @(negedge ring_clk);
        ring_cs_n = 1'b0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            @(posedge ring_clk);
            ring_word[bit_index] = ring_sdo;
            @(negedge ring_clk);
        end
        @(negedge ring_clk);
        ring_cs_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        $display("xprop: ring read %0s %b", label, ring_word);
    endtask

    initial begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        pll_bypass = 1'b0;
        llr_valid  = 1'b0;
        llr_last   = 1'b0;
        llr_data   = '0;
        ring_cs_n  = 1'b1;
        ready_seen = 0;

        // Both resets with the straps set, then release in func mode
        repeat (ResetCycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        $display("xprop: resets released at %0.3f ns", $realtime);
        checking = 1'b1;

        // PLL lock, core reset release and the first cap exchange
        fork
            begin
                wait (llr_ready === 1'b1);
                ready_seen = 1;
            end
            #(ReadyLimit);
        join_any
        disable fork;
        if (ready_seen == 0) begin
            $display("xprop: llr_ready not high within %0.0f ns", ReadyLimit);
        end else begin
            $display("xprop: llr_ready high at %0.3f ns", $realtime);
            ring_read("after reset");

            // A codeword that ends on its first beat (frame error)
            @(negedge llr_clk);
            llr_valid = 1'b1;
            llr_last  = 1'b1;
            llr_data  = {16{8'h11}};
            @(negedge llr_clk);
            while (llr_ready !== 1'b1) begin
                @(negedge llr_clk);
            end
            llr_valid = 1'b0;
            llr_last  = 1'b0;
            repeat (CheckCycles) @(negedge llr_clk);
            ring_read("after a frame error");
        end

        checking = 1'b0;
        #1;
        $display("xprop: %0s", failed == '0 && ready_seen == 1 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
