// ==============================================================================
// pll_model_tb.sv : unit bench for the PLL model
// ==============================================================================

`timescale 1ns / 1ps

module pll_model_tb;

    logic       ref_clk = 1'b0;
    logic       reset   = 1'b1;
    logic [5:0] refdiv  = 6'd5;
    logic [7:0] fbdiv   = 8'd96;
    logic [3:0] postdiv = 4'd4;
    logic       clk_out;
    logic       lock;

    int  errors = 0;
    real rise_ns [$];

    pll dut (
        .REF_CLK (ref_clk),
        .RESET   (reset),
        .REFDIV  (refdiv),
        .FBDIV   (fbdiv),
        .POSTDIV (postdiv),
        .CLK_OUT (clk_out),
        .LOCK    (lock)
    );

    always #20 ref_clk = ~ref_clk;

    always @(posedge clk_out) rise_ns.push_back($realtime);

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    task automatic check_period(input real expected_ns);
        real measured;
        rise_ns.delete();
        repeat (20) @(posedge ref_clk);
        measured = (rise_ns[rise_ns.size() - 1] - rise_ns[0]) / (rise_ns.size() - 1);
        $display("FIGURE clk_out_period_ns %0.4f (expected %0.4f)", measured, expected_ns);
        check(measured > expected_ns * 0.999 && measured < expected_ns * 1.001, "output period");
    endtask

    int start;

    initial begin
        // Reset holds the output low
        repeat (10) @(posedge ref_clk);
        check(clk_out == 1'b0 && lock == 1'b0, "low in reset");

        // Lock after 64 reference cycles
        @(negedge ref_clk);
        reset = 1'b0;
        start = 0;
        while (!lock) begin
            @(posedge ref_clk);
            #0.01;
            start++;
        end
        $display("FIGURE lock_ref_cycles %0d", start);
        check(start == 64, "lock time");
        check_period(8.3333);

        // Reset drops lock and clock at once
        #3.1;
        reset = 1'b1;
        #0.01;
        check(clk_out == 1'b0 && lock == 1'b0, "immediate reset");

        // Other dividers
        refdiv  = 6'd1;
        fbdiv   = 8'd12;
        postdiv = 4'd3;
        repeat (4) @(posedge ref_clk);
        @(negedge ref_clk);
        reset = 1'b0;
        wait (lock);
        check_period(10.0);

        // Planted fault, must end in the model's divider error
        if ($test$plusargs("divider_fault")) begin
            fbdiv = 8'd13;
            #1;
        end

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
