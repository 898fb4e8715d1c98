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

    // ring_clk holds its level while ring_run is low and takes its next edge
    // as soon as ring_run rises, so a restart also sets its phase
    bit ring_run = 1'b1;

    initial begin
        forever begin
            #25;
            wait (ring_run);
            clk_ring = ~clk_ring;
        end
    end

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
        .pll_bypass          (1'b1),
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

    // ------------------------------------------------------------------------------
    // Crossing helpers
    // ------------------------------------------------------------------------------

    localparam int  FRAME_ERR      = 24;
    localparam real CORE_PERIOD_NS = 8.333;
    localparam real RING_PERIOD_NS = 50.0;

    logic       flag;
    logic [4:0] cap_at_rise;
    realtime    valid_rise_ns = -1.0;
    realtime    valid_low_ns  = -1.0;

    always @(negedge iter_cap_valid) valid_low_ns = $realtime;

    always @(posedge iter_cap_valid) begin
        valid_rise_ns = $realtime;
        #1;
        cap_at_rise = iter_cap;
    end

    task automatic read_error(output logic error_flag);
        logic [31:0] read_value;
        read_ring(read_value);
        error_flag = read_value[FRAME_ERR];
    endtask

    task automatic clear_error(output logic [31:0] previous);
        frame(32, shadow | (32'd1 << FRAME_ERR), previous);
    endtask

    task automatic write_cap(input int cap);
        write_ring({shadow[31:24], 5'(cap), shadow[18:0]});
    endtask

    // Errors found in core cycles 0 and gap, or one error for gap 0
    task automatic frame_errors(input int gap);
        @(negedge clk_core);
        frame_error = 1'b1;
        for (int cycle = 1; cycle <= gap; cycle++) begin
            @(negedge clk_core);
            frame_error = (cycle == gap);
        end
        @(negedge clk_core);
        frame_error = 1'b0;
    endtask

    // Asserted at once, released just after its last core edge, as the
    // reset synchronizer does
    task automatic core_reset(input int cycles);
        core_reset_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #1;
        core_reset_n = 1'b1;
    endtask

    task automatic ring_reset();
        @(negedge clk_ring);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge clk_ring);
        @(negedge clk_ring);
        ring_rst_n = 1'b1;
        shadow = fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd20);
    endtask

    // The two clocks are nearly commensurate, so the phase between them only
    // moves when a ring_clk low phase is stretched by up to a core period
    task automatic ring_shift();
        real delay;
        delay = $urandom_range(8332) / 1000.0;
        @(negedge clk_ring);
        ring_run = 1'b0;
        #(RING_PERIOD_NS / 2.0 + delay);
        ring_run = 1'b1;
    endtask

    // First core edge at which a cap can come from a request made at or
    // after the next core edge: two ring edges to reach the ring, then two
    // core edges for the answer
    task automatic earliest_answer(output realtime earliest_ns);
        @(posedge clk_core);
        repeat (2) @(posedge clk_ring);
        repeat (2) @(posedge clk_core);
        earliest_ns = $realtime;
    endtask

    task automatic wait_rise(input int ring_cycles);
        for (int cycle = 0; cycle < ring_cycles && valid_rise_ns < 0.0; cycle++) begin
            @(posedge clk_ring);
        end
        #2;
    endtask

    // ------------------------------------------------------------------------------
    // Frame errors close together
    // ------------------------------------------------------------------------------

    task automatic test_close_errors();
        logic [31:0] previous;

        // Two errors at several phases of ring_clk
        for (int gap = 1; gap <= 3; gap++) begin
            for (int phase = 0; phase < 24; phase++) begin
                ring_shift();
                clear_error(previous);
                read_error(flag);
                check(!flag, "FRAME_ERR cleared before two errors");
                @(posedge clk_ring);
                repeat (phase % 6) @(negedge clk_core);
                frame_errors(gap);
                repeat (12) @(posedge clk_ring);
                read_error(flag);
                check(flag, $sformatf("FRAME_ERR 0 after two errors %0d core cycles apart, phase %0d", gap, phase));
            end
        end

        // Clear while an error crosses; delay counts core cycles from the
        // last shifting edge, so the error cannot have crossed before the
        // update edge
        for (int gap = 0; gap <= 3; gap++) begin
            for (int delay = 0; delay < 12; delay++) begin
                frame_errors(0);
                repeat (12) @(posedge clk_ring);
                ring_shift();
                fork
                    clear_error(previous);
                    begin
                        @(negedge ring_cs_n);
                        repeat (32) @(posedge clk_ring);
                        repeat (delay) @(negedge clk_core);
                        frame_errors(gap);
                    end
                join
                check(previous[FRAME_ERR], "FRAME_ERR set before the clear");
                repeat (12) @(posedge clk_ring);
                read_error(flag);
                check(flag,
                      $sformatf("FRAME_ERR 0 after a clear while an error crossed, %0d core cycles after the last shift, %s",
                                delay, gap == 0 ? "no second error" : $sformatf("second error %0d later", gap)));
            end
        end
    endtask

    // ------------------------------------------------------------------------------
    // Frame error, then a core reset
    // ------------------------------------------------------------------------------

    // The error is at the ring's input, so even a reset in the next cycle
    // must keep it
    task automatic test_error_then_reset();
        logic [31:0] previous;
        int          start;
        for (int stopped = 0; stopped <= 1; stopped++) begin
            for (int k = 1; k <= 21; k++) begin
                start = (k == 21) ? 200 : k;
                ring_shift();
                clear_error(previous);
                if (stopped != 0) ring_run = 1'b0;
                frame_errors(0);
                repeat (start - 1) @(negedge clk_core);
                core_reset(4);
                ring_run = 1'b1;
                repeat (12) @(posedge clk_ring);
                read_error(flag);
                check(flag, $sformatf("FRAME_ERR 0 after an error and a core reset %0d core cycles later, ring_clk %s",
                                      start, stopped != 0 ? "stopped" : "running"));
            end
        end
    endtask

    // ------------------------------------------------------------------------------
    // Resets without an error
    // ------------------------------------------------------------------------------

    task automatic test_no_false_error();
        logic [31:0] previous;

        // Core resets after odd and even error counts
        for (int stopped = 0; stopped <= 1; stopped++) begin
            for (int count = 1; count <= 4; count++) begin
                for (int phase = 0; phase < 12; phase++) begin
                    repeat (count) begin
                        frame_errors(0);
                        repeat (30) @(negedge clk_core);
                    end
                    repeat (12) @(posedge clk_ring);
                    clear_error(previous);
                    read_error(flag);
                    check(!flag, $sformatf("FRAME_ERR cleared after %0d errors", count));
                    if (stopped != 0) begin
                        ring_run = 1'b0;
                        #(phase * RING_PERIOD_NS / 12.0 + 0.5);
                        core_reset(4 + phase % 5);
                        repeat (20) @(posedge clk_core);
                        ring_run = 1'b1;
                    end else begin
                        @(posedge clk_ring);
                        #(phase * RING_PERIOD_NS / 12.0 + 0.5);
                        core_reset(4 + phase % 5);
                    end
                    repeat (12) @(posedge clk_ring);
                    read_error(flag);
                    check(!flag, $sformatf("FRAME_ERR 1 after %0d errors, a clear and a core reset at phase %0d, ring_clk %s",
                                           count, phase, stopped != 0 ? "stopped" : "running"));
                end
            end
        end

        // Ring resets after odd and even error counts
        for (int count = 1; count <= 24; count++) begin
            frame_errors(0);
            repeat (12) @(posedge clk_ring);
            read_error(flag);
            check(flag, "FRAME_ERR set before a ring reset");
            ring_shift();
            ring_reset();
            repeat (3) @(posedge clk_ring);
            read_error(flag);
            check(!flag, $sformatf("FRAME_ERR 1 after a ring reset, %0d errors since the core reset", count));
            repeat (40) @(posedge clk_ring);
            read_error(flag);
            check(!flag, $sformatf("FRAME_ERR 1 after a ring reset and no error, %0d errors since the core reset", count));
        end
        frame_errors(0);
        repeat (12) @(posedge clk_ring);
        read_error(flag);
        check(flag, "FRAME_ERR 0 after an error following a ring reset");

        // Both resets together after odd and even error counts
        for (int trial = 0; trial < 24; trial++) begin
            repeat (1 + trial % 2) begin
                frame_errors(0);
                repeat (30) @(negedge clk_core);
            end
            repeat (12) @(posedge clk_ring);
            clear_error(previous);
            ring_shift();
            fork
                ring_reset();
                begin
                    #($urandom_range(250000) / 1000.0);
                    core_reset(4 + $urandom_range(4));
                end
            join
            repeat (12) @(posedge clk_ring);
            read_error(flag);
            check(!flag, $sformatf("FRAME_ERR 1 after a core and a ring reset together, trial %0d", trial));
        end
    endtask

    // ------------------------------------------------------------------------------
    // Frame errors just after a reset
    // ------------------------------------------------------------------------------

    task automatic test_errors_after_reset();
        logic [31:0] previous;

        // Core reset after odd and even error counts, then an error
        for (int stopped = 0; stopped <= 1; stopped++) begin
            for (int count = 1; count <= 2; count++) begin
                for (int start = 0; start < 12; start++) begin
                    repeat (count) begin
                        frame_errors(0);
                        repeat (30) @(negedge clk_core);
                    end
                    repeat (12) @(posedge clk_ring);
                    ring_shift();
                    clear_error(previous);
                    if (stopped != 0) ring_run = 1'b0;
                    #($urandom_range(50000) / 1000.0);
                    core_reset(4);
                    repeat (start) @(negedge clk_core);
                    frame_errors(0);
                    ring_run = 1'b1;
                    repeat (12) @(posedge clk_ring);
                    read_error(flag);
                    check(flag,
                          $sformatf("FRAME_ERR 0 after an error %0d core cycles after a core reset, %0d errors before it, ring_clk %s",
                                    start, count, stopped != 0 ? "stopped" : "running"));
                end
            end
        end

        // Ring reset after odd and even error counts, then an error from the
        // first core edge after the ring has left its reset
        for (int count = 1; count <= 2; count++) begin
            for (int start = 0; start < 24; start++) begin
                repeat (count) begin
                    frame_errors(0);
                    repeat (30) @(negedge clk_core);
                end
                ring_shift();
                valid_low_ns = -1.0;
                ring_reset();
                @(posedge ring_reset_n);
                repeat (start) @(negedge clk_core);
                frame_errors(0);
                repeat (12) @(posedge clk_ring);
                read_error(flag);
                check(flag, $sformatf("FRAME_ERR 0 after an error %0d core cycles after a ring reset, %0d errors before it",
                                      start, count));
                check(iter_cap_valid && iter_cap == 5'd20 && valid_low_ns < 0.0,
                      $sformatf("cap %0d valid %0d after a ring reset, start %0d", iter_cap, iter_cap_valid, start));
                write_cap(3 + start % 17);
                repeat (12) @(posedge clk_ring);
                check(iter_cap == 5'(3 + start % 17), $sformatf("core cap %0d after a ring reset and a write of %0d",
                                                              iter_cap, 3 + start % 17));
            end
        end
    endtask

    // ------------------------------------------------------------------------------
    // Cap after a core reset
    // ------------------------------------------------------------------------------

    task automatic test_cap_after_reset();
        realtime release_ns;
        realtime restart_ns;
        realtime earliest_ns;
        real        cycles;
        real        fastest = 1.0e9;
        real        slowest = 0.0;
        int         cap;
        logic [4:0] kept;

        // ring_clk running. The reset starts from half a ring cycle before
        // the update edge of a cap write, so the cap written is the only one
        // that a request made after the reset can return.
        for (int trial = 0; trial < 80; trial++) begin
            cap = 1 + (trial * 7) % 20;
            ring_shift();
            fork
                write_cap(cap);
                begin
                    @(posedge ring_cs_n);
                    #($urandom_range(175000) / 1000.0);
                    core_reset(4 + $urandom_range(4));
                    release_ns    = $realtime;
                    valid_rise_ns = -1.0;
                    check(!iter_cap_valid, $sformatf("iter_cap_valid high at a core reset's release, trial %0d", trial));
                    earliest_answer(earliest_ns);
                end
            join
            wait_rise(60);
            if (valid_rise_ns < 0.0) begin
                check(1'b0, $sformatf("iter_cap_valid low 60 ring cycles after a core reset, trial %0d", trial));
                continue;
            end
            check(valid_rise_ns >= earliest_ns,
                  $sformatf("iter_cap_valid rose %0.1f core cycles after a core reset, before an answer to a later request, trial %0d",
                            (valid_rise_ns - release_ns) / CORE_PERIOD_NS, trial));
            check(cap_at_rise == 5'(cap), $sformatf("iter_cap %0d after a core reset, ITER_CAP %0d, trial %0d",
                                                   cap_at_rise, cap, trial));
            cycles  = (valid_rise_ns - release_ns) / CORE_PERIOD_NS;
            fastest = (cycles < fastest) ? cycles : fastest;
            slowest = (cycles > slowest) ? cycles : slowest;
        end
        $display("cap after a core reset: %0.1f to %0.1f core cycles from the release", fastest, slowest);

        // ring_clk stopped at 12 points over 6 of its cycles after a cap write
        for (int point = 0; point < 12; point++) begin
            cap  = 2 + point;
            kept = iter_cap;
            write_cap(cap);
            repeat (point) @(clk_ring);
            ring_run = 1'b0;
            repeat (10) @(negedge clk_core);
            check(iter_cap_valid && (iter_cap == kept || iter_cap == 5'(cap)),
                  $sformatf("cap %0d valid %0d with ring_clk stopped, before a core reset, point %0d",
                            iter_cap, iter_cap_valid, point));
            #($urandom_range(8332) / 1000.0);
            core_reset(4 + $urandom_range(4));
            valid_rise_ns = -1.0;
            check(!iter_cap_valid, $sformatf("iter_cap_valid high at a core reset's release, point %0d", point));
            #(30 * RING_PERIOD_NS);
            if (valid_rise_ns >= 0.0 || iter_cap_valid) begin
                check(1'b0, $sformatf("iter_cap_valid rose with ring_clk stopped after a core reset, point %0d", point));
                ring_run = 1'b1;
                continue;
            end
            ring_run   = 1'b1;
            restart_ns = $realtime;
            repeat (2) @(posedge clk_ring);
            repeat (2) @(posedge clk_core);
            earliest_ns = $realtime;
            wait_rise(60);
            if (valid_rise_ns < 0.0) begin
                check(1'b0, $sformatf("iter_cap_valid low 60 ring cycles after ring_clk restarted, point %0d", point));
                continue;
            end
            check(valid_rise_ns >= earliest_ns,
                  $sformatf("iter_cap_valid rose %0.1f ns after ring_clk restarted, before an answer, point %0d",
                            valid_rise_ns - restart_ns, point));
            check(cap_at_rise == 5'(cap), $sformatf("iter_cap %0d after ring_clk restarted, ITER_CAP %0d, point %0d",
                                                   cap_at_rise, cap, point));
        end
    endtask

    // ------------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------------

    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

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

        // Crossings
        shadow = fields(1'b0, 6'd5, 8'd96, 4'd4, 5'd20);
        test_close_errors();
        test_error_then_reset();
        test_no_false_error();
        test_errors_after_reset();
        test_cap_after_reset();

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
