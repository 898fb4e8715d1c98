// ==============================================================================
// pool_tb.sv : top-level traffic bench for dispatch, lanes and reorder
// ==============================================================================

`timescale 1ns / 1ps

module pool_tb;

    logic         ref_clk    = 1'b0;
    logic         ring_clk   = 1'b0;
    logic         scan_clk   = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         pll_bypass = 1'b0;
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
    logic         dec_ready  = 1'b0;
    logic         dec_last;
    logic [63:0]  dec_data;
    logic [4:0]   dec_iter;
    logic         dec_pass;
    logic         ring_cs_n  = 1'b1;
    logic         ring_sdi   = 1'b0;
    logic         ring_sdo;

    ldpc_pool dut (.*);

    always #20 ref_clk = ~ref_clk;
    always #25 ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------------
    // Vectors and settings
    // ------------------------------------------------------------------------------

    logic [131:0] beats [0:65535];
    logic [75:0]  words [0:4095];
    int           beat_count;
    int           word_count;
    int           received = 0;
    int           errors = 0;
    int           cap = 20;
    int           gap_percent = 20;
    int           stall_percent = 20;
    int           bad_codewords = 0;
    real          release_ns [$];
    string        llr_file;
    string        dec_file;

    task automatic fail(input string what);
        errors++;
        if (errors < 12) $display("FAIL %s at %0t", what, $time);
    endtask

    // ------------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------------

    task automatic ring_frame(input logic [31:0] write_value, output logic [31:0] read_value);
        @(negedge ring_clk);
        ring_cs_n = 1'b0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (bit_index > 0) @(negedge ring_clk);
            read_value[bit_index] = ring_sdo;
            ring_sdi = write_value[bit_index];
        end
        @(negedge ring_clk);
        ring_cs_n = 1'b1;
        repeat (2) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------------------------
    // Decoded port checker
    // ------------------------------------------------------------------------------

    // Both ports are handled at the falling edge. The forwarded clocks come
    // through the design, so at their rising edge the outputs may already have
    // moved.
    always @(negedge dec_clk) begin
        dec_ready = ($urandom_range(99) >= stall_percent);
        if (dec_valid && dec_ready) begin
            if (received >= word_count) begin
                fail("extra decoded word");
            end else if ({dec_pass, dec_iter, dec_last, dec_data}
                         != {words[received + 1][73:68], words[received + 1][64:0]}) begin
                fail($sformatf("word %0d: got %0d %0d %0d %016x, expected %019x", received,
                               dec_pass, dec_iter, dec_last, dec_data, words[received + 1]));
            end
            if (dec_last) release_ns.push_back($realtime);
            received++;
        end
    end

    // ------------------------------------------------------------------------------
    // LLR port
    // ------------------------------------------------------------------------------

    task automatic send_beat(input logic last, input logic [127:0] data);
        @(negedge llr_clk);
        while ($urandom_range(99) < gap_percent) begin
            llr_valid = 1'b0;
            @(negedge llr_clk);
        end
        llr_valid = 1'b1;
        llr_last  = last;
        llr_data  = data;
        while (!llr_ready) @(negedge llr_clk);
    endtask

    // A dropped codeword of random length before a good one
    task automatic send_bad_codeword(input int index);
        int length;
        bit late;
        late   = (index % 4 == 3);
        length = late ? 352 : (index % 4 == 0) ? 1 : (index % 4 == 1) ? 100 : 351;
        for (int beat = 0; beat < length; beat++) begin
            send_beat(!late && beat == length - 1, {4{$urandom()}});
        end
    endtask

    // ------------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------------

    logic [31:0] value;
    int          codewords;
    int          start_ns;

    initial begin
        if (!$value$plusargs("llr=%s", llr_file)) llr_file = "build/top_rtl/stub/s20_llr.hex";
        if (!$value$plusargs("dec=%s", dec_file)) dec_file = "build/top_rtl/stub/s20_dec.hex";
        void'($value$plusargs("cap=%d", cap));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("bad=%d", bad_codewords));
        if ($test$plusargs("bypass")) pll_bypass = 1'b1;
        $readmemh(llr_file, beats);
        $readmemh(dec_file, words);
        beat_count = beats[0];
        word_count = words[0];
        codewords  = beat_count / 352;

        // Resets, then lock
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ref_clk);
        core_rst_n = 1'b1;

        // Iteration cap
        ring_frame(32'd0, value);
        if (value[23:19] != 5'd20 || value[18:1] != {4'd4, 8'd96, 6'd5}) begin
            fail($sformatf("ring reset values %08x", value));
        end
        ring_frame({value[31:24], 5'(cap), value[18:0]}, value);
        wait (llr_ready);
        repeat (40) @(posedge ring_clk);
        start_ns = $time;

        for (int codeword = 0; codeword < codewords; codeword++) begin
            if (codeword < bad_codewords) send_bad_codeword(codeword);
            for (int beat = 0; beat < 352; beat++) begin
                send_beat(beats[352 * codeword + beat + 1][128], beats[352 * codeword + beat + 1][127:0]);
            end
        end
        @(negedge llr_clk);
        llr_valid = 1'b0;

        wait (received == word_count);
        $display("FIGURE cycles_per_codeword %0d", ($time - start_ns) / 8.333 / codewords);
        if (codewords > 8) begin
            $display("FIGURE release_interval_cycles %0d",
                     (release_ns[codewords - 1] - release_ns[3]) / 8.333 / (codewords - 4));
        end
        repeat (50) @(posedge dec_clk);

        // Frame error flag, then its clear
        ring_frame(32'd0, value);
        if (value[24] != (bad_codewords != 0)) fail($sformatf("FRAME_ERR %0d", value[24]));
        if (value[23:19] != 5'(cap)) fail($sformatf("ITER_CAP %0d", value[23:19]));
        ring_frame(value | (32'd1 << 24), value);
        ring_frame(32'd0, value);
        ring_frame(value, value);
        if (value[24] != 1'b0) fail("FRAME_ERR not cleared");
        if (value[25] != !pll_bypass && !pll_bypass) fail("LOCK not set");

        $display("FIGURE decoded_words %0d of %0d", received, word_count);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL watchdog, %0d of %0d words", received, word_count);
        $finish;
    end

endmodule
