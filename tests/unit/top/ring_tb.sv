// ==============================================================================
// ring_tb.sv : register ring frames, fields and crossings
// ==============================================================================

`timescale 1ns / 1ps

module ring_tb;

    logic       clk_ring = 1'b0;
    logic       clk_core = 1'b0;
    logic       ring_rst_n = 1'b0;
    logic       ring_reset_n;
    logic       core_reset_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       ring_cs_n = 1'b1;
    logic       ring_sdi = 1'b0;
    logic       ring_sdo;
    logic       pll_lock = 1'b0;
    logic       pll_reset;
    logic [5:0] pll_refdiv;
    logic [7:0] pll_fbdiv;
    logic [3:0] pll_postdiv;
    logic       frame_error = 1'b0;
    logic [3:0] engine_busy = 4'd0;
    logic [4:0] iter_cap;
    logic       iter_cap_valid;

    always #25 clk_ring = ~clk_ring;
    always #4.1665 clk_core = ~clk_core;

    reset_sync u_reset (
        .clk        (clk_ring),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_reset_n)
    );

    ring dut (
        .clk_ring            (clk_ring),
        .ring_reset_n        (ring_reset_n),
        .ring_reset_source_n (ring_rst_n),
        .test_mode           (test_mode),
        .ring_cs_n           (ring_cs_n),
        .ring_sdi            (ring_sdi),
        .ring_sdo            (ring_sdo),
        .pll_lock            (pll_lock),
        .pll_reset           (pll_reset),
        .pll_refdiv          (pll_refdiv),
        .pll_fbdiv           (pll_fbdiv),
        .pll_postdiv         (pll_postdiv),
        .clk_core            (clk_core),
        .core_reset_n        (core_reset_n),
        .frame_error         (frame_error),
        .engine_busy         (engine_busy),
        .iter_cap            (iter_cap),
        .iter_cap_valid      (iter_cap_valid)
    );

    int errors = 0;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // A frame of any length, LSB first, changes at falling edges
    task automatic frame(input int edges, input logic [31:0] write_value, output logic [31:0] read_value);
        read_value = '0;
        @(negedge clk_ring);
        ring_cs_n = 1'b0;
        for (int bit_index = 0; bit_index < edges; bit_index++) begin
            if (bit_index > 0) @(negedge clk_ring);
            if (bit_index < 32) begin
                read_value[bit_index] = ring_sdo;
                ring_sdi = write_value[bit_index];
            end
        end
        @(negedge clk_ring);
        ring_cs_n = 1'b1;
        @(negedge clk_ring);
    endtask

    function automatic logic [31:0] fields(input logic pll_rst, input logic [5:0] refdiv,
                                           input logic [7:0] fbdiv, input logic [3:0] postdiv,
                                           input logic [4:0] cap);
        return {13'd0, cap, postdiv, fbdiv, refdiv, pll_rst};
    endfunction

    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] shadow;

    // A read writes back the fields it expects, as software does
    task automatic read_ring(output logic [31:0] read_value);
        frame(32, shadow, read_value);
    endtask

    task automatic write_ring(input logic [31:0] write_value);
        frame(32, write_value, unused);
        shadow = write_value & 32'h00ff_ffff & ~(32'd1 << 24);
    endtask

    initial begin
        // Reset values, and a frame in the first cycle after the reset
        repeat (4) @(posedge clk_ring);
        ring_rst_n = 1'b1;
        shadow = fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd20);
        read_ring(value);
        check(value == fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd20), $sformatf("reset values %08x", value));
        check(pll_reset == 1'b0, "PLL runs after reset");

        // Core side takes the cap
        core_reset_n = 1'b1;
        wait (iter_cap_valid);
        check(iter_cap == 5'd20, $sformatf("first cap %0d", iter_cap));

        // Cap write, followed by the core
        write_ring(fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd7));
        repeat (10) @(posedge clk_ring);
        check(iter_cap == 5'd7, $sformatf("core cap %0d after write", iter_cap));
        write_ring(32'hc000_0000 | fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd7));
        read_ring(value);
        check(value == fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd7), $sformatf("reserved bits %08x", value));

        // Wrong lengths change nothing
        frame(31, fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd3), unused);
        frame(33, fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd3), unused);
        read_ring(value);
        check(value[23:19] == 5'd7, $sformatf("frames of 31 and 33 edges ignored %08x", value));

        // Divider rule
        write_ring(fields(1'b0, 6'd1, 8'd12, 4'd3, 5'd7));
        check({pll_refdiv, pll_fbdiv, pll_postdiv} == {6'd5, 8'd96, 4'd4}, "dividers need PLL_RST set");
        write_ring(fields(1'b1, 6'd1, 8'd12, 4'd3, 5'd7));
        check(pll_reset && {pll_refdiv, pll_fbdiv, pll_postdiv} == {6'd5, 8'd96, 4'd4},
              "setting PLL_RST keeps the dividers");
        write_ring(fields(1'b1, 6'd1, 8'd12, 4'd3, 5'd7));
        check({pll_refdiv, pll_fbdiv, pll_postdiv} == {6'd1, 8'd12, 4'd3}, "dividers taken in PLL reset");
        write_ring(fields(1'b0, 6'd2, 8'd20, 4'd2, 5'd7));
        check(!pll_reset && {pll_refdiv, pll_fbdiv, pll_postdiv} == {6'd1, 8'd12, 4'd3},
              "clearing PLL_RST keeps the dividers");
        shadow = fields(1'b0, 6'd1, 8'd12, 4'd3, 5'd7);

        // Status
        pll_lock    = 1'b1;
        engine_busy = 4'b1010;
        repeat (4) @(posedge clk_ring);
        read_ring(value);
        check(value[25] == 1'b1 && value[29:26] == 4'b1010, $sformatf("status %08x", value));

        // Frame error, sticky, cleared by writing 1
        @(negedge clk_core);
        frame_error = 1'b1;
        @(negedge clk_core);
        frame_error = 1'b0;
        repeat (4) @(posedge clk_ring);
        read_ring(value);
        check(value[24] == 1'b1, "FRAME_ERR set");
        read_ring(value);
        check(value[24] == 1'b1, "FRAME_ERR kept by writing 0");
        frame(32, shadow | (32'd1 << 24), unused);
        read_ring(value);
        check(value[24] == 1'b0, "FRAME_ERR cleared by writing 1");
        check(value[23:0] == shadow[23:0], $sformatf("fields kept %08x", value));

        // Ring reset restores the dividers two cycles after it asserts
        @(negedge clk_ring);
        ring_rst_n = 1'b0;
        #1;
        check(pll_reset, "PLL reset at once");
        @(posedge clk_ring);
        #1;
        check({pll_refdiv, pll_fbdiv, pll_postdiv} == {6'd1, 8'd12, 4'd3}, "dividers held one cycle");
        @(posedge clk_ring);
        #1;
        check({pll_refdiv, pll_fbdiv, pll_postdiv} == {6'd5, 8'd96, 4'd4}, "dividers reset after two");
        repeat (2) @(posedge clk_ring);
        ring_rst_n = 1'b1;
        check(pll_reset, "PLL reset while the release is pending");
        repeat (10) @(posedge clk_ring);
        check(iter_cap == 5'd20, "core follows the reset cap");

        // Test mode holds the PLL in reset
        test_mode = 1'b1;
        #1;
        check(pll_reset, "PLL reset in test mode");
        test_mode = 1'b0;

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
