// ==============================================================================
// sustained_tb.sv : steady codeword rate at eight iterations
// ==============================================================================

`timescale 1ns / 1ps

module sustained_tb;

    localparam int BEATS    = 352;
    localparam int WORDS    = 5;
    localparam int CAP      = 8;
    localparam int LIMIT    = 1650;
    localparam int WATCHDOG = 20000;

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
    logic         dec_ready  = 1'b1;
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

    // ==========================================================================
    // Vectors
    // ==========================================================================

    // Only codewords that the model runs to the cap are sent
    logic [131:0] beats [0:2816];
    logic [75:0]  words [0:40];
    int           pick [$];

    // ==========================================================================
    // Bookkeeping
    // ==========================================================================

    longint cycle     = 0;
    int     codewords = 240;
    int     skip      = 16;
    int     errors    = 0;
    int     received  = 0;
    int     sent [$];
    longint release_cycle [$];

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    always @(posedge llr_clk) cycle++;

    // ==========================================================================
    // Ring access
    // ==========================================================================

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

    // ==========================================================================
    // Decoded port
    // ==========================================================================

    always @(negedge dec_clk) begin
        if (dec_valid && dec_ready) begin
            int          k;
            int          w;
            logic [75:0] expected;
            k = received / WORDS;
            w = received % WORDS;
            if (k >= sent.size()) begin
                fail("decoded word with no codeword sent");
            end else begin
                expected = words[WORDS * sent[k] + w + 1];
                if ({dec_pass, dec_iter, dec_last, dec_data} !== {expected[73:68], expected[64:0]}) begin
                    fail($sformatf("codeword %0d word %0d: got %0d %0d %0d %016x, expected %019x",
                                   k, w, dec_pass, dec_iter, dec_last, dec_data, expected));
                end
            end
            if (dec_last) release_cycle.push_back(cycle);
            received++;
        end
    end

    // ==========================================================================
    // LLR port
    // ==========================================================================

    // Called just after a rising edge. llr_valid stays high while a beat waits.
    task automatic send_codeword(input int index);
        sent.push_back(index);
        for (int b = 0; b < BEATS; b++) begin
            llr_valid = 1'b1;
            llr_data  = beats[BEATS * index + b + 1][127:0];
            llr_last  = beats[BEATS * index + b + 1][128];
            do @(negedge llr_clk); while (!llr_ready);
            @(posedge llr_clk);
            #1;
        end
    endtask

    // ==========================================================================
    // Sequence
    // ==========================================================================

    logic [31:0] value;
    logic [31:0] setting;
    string       llr_file;
    string       dec_file;

    initial begin
        longint finish_by;
        longint shortest;
        longint longest;
        real    mean;

        if (!$value$plusargs("llr=%s", llr_file)) llr_file = "tests/cases/capsrc_llr.hex";
        if (!$value$plusargs("dec=%s", dec_file)) dec_file = "tests/cases/capsrc_cap8_dec.hex";
        void'($value$plusargs("count=%d", codewords));
        void'($value$plusargs("skip=%d", skip));
        $readmemh(llr_file, beats);
        $readmemh(dec_file, words);
        for (int k = 0; k < int'(words[0]) / WORDS; k++) begin
            if (words[WORDS * k + 1][72:68] == 5'(CAP)) pick.push_back(k);
        end
        if (pick.size() == 0 || int'(beats[0]) != BEATS * int'(words[0]) / WORDS || skip < 1 || codewords < skip + 2) begin
            $display("ERROR: vectors %s and %s or counts unusable (%0d codewords at %0d iterations)",
                     llr_file, dec_file, pick.size(), CAP);
            $display("BENCH FAIL");
            $finish;
        end
        $display("%0d codewords at %0d iterations from %s, sent %0d times in turn", pick.size(), CAP, llr_file, codewords);

        // Resets, then lock
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ref_clk);
        core_rst_n = 1'b1;

        // Iteration cap
        ring_frame(32'd0, value);
        setting = {value[31:25], 1'b0, 5'(CAP), value[18:0]};
        ring_frame(setting, value);
        ring_frame(setting, value);
        if (value[23:19] != 5'(CAP)) fail($sformatf("ITER_CAP reads %0d", value[23:19]));
        repeat (40) @(posedge ring_clk);
        wait (llr_ready === 1'b1);
        if (dut.iter_cap != 5'(CAP)) fail($sformatf("core holds cap %0d", dut.iter_cap));
        @(posedge llr_clk);
        #1;

        // Traffic
        for (int k = 0; k < codewords; k++) send_codeword(pick[k % pick.size()]);
        llr_valid = 1'b0;
        llr_last  = 1'b0;

        // Drain
        finish_by = cycle + longint'(WATCHDOG);
        while (received < WORDS * codewords && cycle < finish_by) @(posedge llr_clk);
        repeat (20) @(posedge llr_clk);
        if (received != WORDS * codewords) begin
            fail($sformatf("%0d of %0d decoded words", received, WORDS * codewords));
            $display("BENCH FAIL");
            $finish;
        end

        // Steady interval
        shortest = release_cycle[skip] - release_cycle[skip - 1];
        longest  = shortest;
        for (int k = skip; k < codewords; k++) begin
            longint gap;
            gap = release_cycle[k] - release_cycle[k - 1];
            if (gap < shortest) shortest = gap;
            if (gap > longest) longest = gap;
        end
        mean = real'(release_cycle[codewords - 1] - release_cycle[skip - 1]) / real'(codewords - skip);
        $display("releases %0d to %0d: %0d intervals of %0d to %0d cycles", skip, codewords, codewords - skip, shortest, longest);
        $display("first release in cycle %0d, last in cycle %0d", release_cycle[0], release_cycle[codewords - 1]);
        $display("FIGURE codewords %0d", codewords);
        $display("FIGURE cycles_per_codeword %0.2f", mean);
        if (mean > real'(LIMIT)) fail($sformatf("%0.2f cycles per codeword, limit %0d", mean, LIMIT));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        wait (cycle == longint'(2000) * longint'(codewords) + 100000);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
