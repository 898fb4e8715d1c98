// ==============================================================================
// frame_reset_tb.sv : frame error kept across a core reset
// ==============================================================================

`timescale 1ns / 1ps

module frame_reset_tb;

    localparam real CORE_PERIOD_NS = 8.333;
    localparam real RING_PERIOD_NS = 50.0;
    localparam real RESET_DELAY_NS = 2.0;
    localparam int  FRAME_ERR      = 24;
    localparam int  LAST_START     = 12;
    localparam int  PHASES         = 3;

    logic         ref_clk    = 1'b0;
    logic         ring_clk   = 1'b0;
    logic         scan_clk   = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         pll_bypass = 1'b1;
    logic         test_mode  = 1'b0;
    logic         scan_en    = 1'b0;
    logic [9:0]   scan_in    = '0;
    logic [9:0]   scan_out;
    logic         llr_clk;
    logic         llr_valid  = 1'b0;
    logic         llr_ready;
    logic         llr_last   = 1'b0;
    logic [127:0] llr_data   = '0;
    logic         dec_clk;
    logic         dec_valid;
    logic         dec_ready  = 1'b1;
    logic         dec_last;
    logic [63:0]  dec_data;
    logic [4:0]   dec_iter;
    logic         dec_pass;
    logic         ring_cs_n  = 1'b1;
    logic         ring_sdi   = 1'b0;
    logic         ring_sdo;

    ldpc_pool dut (.*);

    // ------------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------------

    always #(CORE_PERIOD_NS / 2.0) ref_clk = ~ref_clk;

    // ring_clk holds its level while ring_run is low and takes its next edge
    // as soon as ring_run rises
    bit ring_run = 1'b1;

    initial begin
        #13.0;
        forever begin
            #(RING_PERIOD_NS / 2.0);
            wait (ring_run);
            ring_clk = ~ring_clk;
        end
    end

    // Stretches one low phase to move ring_clk against the core clock
    task automatic ring_shift(input real delay);
        @(negedge ring_clk);
        ring_run = 1'b0;
        #(RING_PERIOD_NS / 2.0 + delay);
        ring_run = 1'b1;
    endtask

    // ------------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------------

    // Every bit read is shifted straight back in, FRAME_ERR at clear_error
    task automatic ring_frame(input bit clear_error, output logic [31:0] captured);
        captured = '0;
        @(negedge ring_clk);
        for (int index = 0; index < 32; index++) begin
            captured[index] = ring_sdo;
            ring_cs_n = 1'b0;
            ring_sdi  = (index == FRAME_ERR) ? clear_error : ring_sdo;
            @(negedge ring_clk);
        end
        ring_cs_n = 1'b1;
        ring_sdi  = 1'b0;

        // Update edge, then one capture of the new values
        repeat (2) @(posedge ring_clk);
    endtask

    // ------------------------------------------------------------------------------
    // Trial
    // ------------------------------------------------------------------------------

    int errors = 0;
    bit kept [2][LAST_START + 1][PHASES];

    task automatic fail(input string what);
        errors++;
        $display("FAIL %s at %0t", what, $time);
    endtask

    task automatic wait_ready(input string what);
        int cycles = 0;
        @(negedge llr_clk);
        while (!llr_ready) begin
            if (++cycles > 2000) begin
                fail($sformatf("%s: llr_ready low for 2000 cycles", what));
                return;
            end
            @(negedge llr_clk);
        end
    endtask

    // A one-beat codeword with llr_last ends early, then core_rst_n falls
    // just after the start-th core edge that follows the accepting edge
    task automatic trial(input int stopped, input int start, input int phase, output bit flag);
        logic [31:0] value;

        ring_shift(0.4 + phase * CORE_PERIOD_NS / PHASES);
        ring_frame(1'b1, value);
        ring_frame(1'b0, value);
        if (value[FRAME_ERR]) fail("FRAME_ERR not cleared before a trial");
        if (stopped != 0) ring_run = 1'b0;

        // Frame error, taken at the next edge since llr_ready is a register
        wait_ready($sformatf("k %0d", start));
        llr_valid = 1'b1;
        llr_last  = 1'b1;
        llr_data  = {4{$urandom()}};
        @(posedge llr_clk);

        // Core reset
        fork
            begin
                @(negedge llr_clk);
                llr_valid = 1'b0;
                llr_last  = 1'b0;
            end
            begin
                repeat (start) @(posedge llr_clk);
                #(RESET_DELAY_NS);
                core_rst_n = 1'b0;
                repeat (4) @(posedge llr_clk);
                #(RESET_DELAY_NS);
                core_rst_n = 1'b1;
            end
        join

        ring_run = 1'b1;
        repeat (12) @(posedge ring_clk);
        ring_frame(1'b0, value);
        flag = value[FRAME_ERR];
    endtask

    // ------------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------------

    int    seed = 1;
    int    window [2];
    string line;

    initial begin
        logic [31:0] value;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Resets in bypass, then the cap
        repeat (6) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ref_clk);
        #(RESET_DELAY_NS);
        core_rst_n = 1'b1;
        wait_ready("first cap");
        ring_frame(1'b1, value);

        for (int stopped = 0; stopped <= 1; stopped++) begin
            for (int start = 0; start <= LAST_START; start++) begin
                for (int phase = 0; phase < PHASES; phase++) begin
                    trial(stopped, start, phase, kept[stopped][start][phase]);
                end
            end
        end

        // Table and windows
        $display("FRAME_ERR after a core reset k core cycles after the accepting edge, at %0d ring_clk phases", PHASES);
        $display("k     running   stopped");
        for (int start = 0; start <= LAST_START; start++) begin
            line = $sformatf("%-4d ", start);
            for (int stopped = 0; stopped <= 1; stopped++) begin
                line = {line, " "};
                for (int phase = 0; phase < PHASES; phase++) line = {line, $sformatf(" %0d", kept[stopped][start][phase])};
                if (stopped == 0) line = {line, "   "};
            end
            $display("%s", line);
        end
        for (int stopped = 0; stopped <= 1; stopped++) begin
            window[stopped] = LAST_START + 1;
            for (int start = LAST_START; start >= 0; start--) begin
                bit all_kept;
                all_kept = 1'b1;
                for (int phase = 0; phase < PHASES; phase++) all_kept &= kept[stopped][start][phase];
                if (!all_kept) break;
                window[stopped] = start;
            end
            if (window[stopped] > LAST_START) begin
                fail($sformatf("no core reset up to %0d core cycles after the accepting edge keeps the error, ring_clk %s",
                               LAST_START, stopped != 0 ? "stopped" : "running"));
            end else begin
                $display("window: a core reset from %0d core cycles after the accepting edge keeps the error, ring_clk %s",
                         window[stopped], stopped != 0 ? "stopped" : "running");
            end
        end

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
