// ==============================================================================
// frame_return_tb.sv : slot and buffer return after a frame error
// ==============================================================================

`timescale 1ns / 1ps

module frame_return_tb;

    localparam int BEATS       = 352;
    localparam int WORDS       = 5;
    localparam int TAGS        = 12;
    localparam int BUFFERS     = 2;
    localparam int READY_LIMIT = 28;
    localparam int WATCHDOG    = 60000;

    localparam int CLEAN  = 0;
    localparam int MEDIUM = 1;
    localparam int SLOW   = 2;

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

    // ==========================================================================
    // Probes
    // ==========================================================================

    logic [3:0][1:0] credit;
    logic [3:0]      hub_credit;
    logic [3:0]      tags_used;
    logic [3:0]      next_tag;
    logic [1:0]      chosen;
    logic [3:0]      busy;

    assign credit     = dut.u_dispatch.credit_q;
    assign hub_credit = dut.u_dispatch.in_credit;
    assign tags_used  = dut.u_dispatch.tags_used_q;
    assign next_tag   = dut.u_dispatch.next_tag_q;
    assign chosen     = dut.u_dispatch.chosen;
    assign busy       = dut.engine_busy;

    // ==========================================================================
    // Vectors
    // ==========================================================================

    // Clean codewords stop at iteration 1, the medium one runs 4 to 8
    // iterations and the slow ones fail at the cap of 20
    logic [131:0] clean_beats [0:1408];
    logic [75:0]  clean_words [0:20];
    logic [131:0] medium_beats [0:2816];
    logic [75:0]  medium_words [0:40];
    logic [131:0] slow_beats [0:1408];
    logic [75:0]  slow_words [0:20];
    int           medium_index = -1;
    int           clean_next   = 0;
    int           slow_next    = 0;

    function automatic logic [131:0] beat_of(input int set, input int index, input int b);
        case (set)
            CLEAN:   return clean_beats[BEATS * index + b + 1];
            MEDIUM:  return medium_beats[BEATS * index + b + 1];
            default: return slow_beats[BEATS * index + b + 1];
        endcase
    endfunction

    function automatic logic [75:0] word_of(input int set, input int index, input int w);
        case (set)
            CLEAN:   return clean_words[WORDS * index + w + 1];
            MEDIUM:  return medium_words[WORDS * index + w + 1];
            default: return slow_words[WORDS * index + w + 1];
        endcase
    endfunction

    // ==========================================================================
    // Bookkeeping
    // ==========================================================================

    longint      cycle    = 0;
    int          errors   = 0;
    int          received = 0;
    logic [75:0] expected [$];

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    always @(posedge llr_clk) cycle++;

    // ==========================================================================
    // Decoded port
    // ==========================================================================

    always @(negedge dec_clk) begin
        if (dec_valid && dec_ready) begin
            if (received >= expected.size()) begin
                fail("decoded word with no codeword sent");
            end else if ({dec_pass, dec_iter, dec_last, dec_data} !== {expected[received][73:68], expected[received][64:0]}) begin
                fail($sformatf("word %0d: got %0d %0d %0d %016x, expected %019x",
                               received, dec_pass, dec_iter, dec_last, dec_data, expected[received]));
            end
            received++;
        end
    end

    // ==========================================================================
    // LLR port
    // ==========================================================================

    // Edge that took the last beat sent, and the cycle in which the first beat
    // of the last codeword sent found llr_ready high
    longint          accept_edge;
    longint          first_ready;
    int              first_engine;
    int              first_tag;
    int              first_tags;
    logic [3:0][1:0] first_credit;
    int              last_tags;

    // Called just after a rising edge, returns just after the edge that takes
    // the last beat. An erroneous codeword carries llr_last on its last beat
    // when it is short and on none when it has all 352.
    task automatic send(input int set, input int index, input int length, input bit error);
        for (int b = 0; b < length; b++) begin
            logic [131:0] beat;
            beat      = beat_of(set, index, b);
            llr_valid = 1'b1;
            llr_data  = beat[127:0];
            llr_last  = error ? (b == length - 1 && length < BEATS) : beat[128];
            do @(negedge llr_clk); while (!llr_ready);
            if (b == 0) begin
                first_ready  = cycle;
                first_engine = int'(chosen);
                first_tag    = int'(next_tag);
                first_tags   = int'(tags_used);
                first_credit = credit;
            end
            accept_edge = cycle + 1;
            last_tags   = int'(tags_used);
            @(posedge llr_clk);
            #1;
        end
        llr_valid = 1'b0;
        llr_last  = 1'b0;
        if (!error) begin
            for (int w = 0; w < WORDS; w++) expected.push_back(word_of(set, index, w));
        end
    endtask

    task automatic send_clean();
        send(CLEAN, clean_next % 4, BEATS, 1'b0);
        clean_next++;
    endtask

    task automatic send_slow();
        send(SLOW, slow_next % 4, BEATS, 1'b0);
        slow_next++;
    endtask

    // ==========================================================================
    // Return watch
    // ==========================================================================

    // Edges counted from the one that takes the erroneous codeword's last
    // beat. u_engine0 has the longest lane and is the engine under test.
    bit     watching    = 1'b0;
    longint slot_edge   = -1;
    longint buffer_edge = -1;

    always @(negedge llr_clk) begin
        if (watching) begin
            if (slot_edge < 0 && int'(tags_used) < TAGS) slot_edge = cycle - accept_edge;
            if (buffer_edge < 0 && hub_credit[0]) buffer_edge = cycle + 1 - accept_edge;
        end
    end

    // Decode start of u_engine0, which times the codeword sent just before
    // the erroneous one
    bit     timing      = 1'b0;
    bit     running_q   = 1'b0;
    longint run_start   = -1;
    longint return_time = -1;

    always @(negedge llr_clk) begin
        if (timing && run_start < 0 && dut.u_engine0.u_ctrl.run && !running_q) run_start = cycle;
        running_q = dut.u_engine0.u_ctrl.run;
    end

    // ==========================================================================
    // Trial
    // ==========================================================================

    int ready_least [2][2] = '{'{99999, 99999}, '{99999, 99999}};
    int ready_most [2][2]  = '{'{0, 0}, '{0, 0}};

    // Every other buffer and slot is in use when an erroneous codeword of the
    // given length goes to u_engine0, so the next codeword can start only
    // once both come back. With follow set, the erroneous codeword comes
    // right after a complete one, whose last words are still being packed.
    task automatic trial(input int length, input bit follow);
        longint finish_by;
        longint previous_edge;
        int     late;
        int     ready;
        int     error_tag;
        longint error_edge;
        string  name;

        late = int'(length == BEATS);
        if (follow) name = $sformatf("after a codeword, length %0d", length);
        else name = $sformatf("alone, length %0d", length);
        if (late != 0) name = {name, " without llr_last"};
        dec_ready = 1'b0;

        // Finished codewords, the first in the FIFO, the rest holding slots
        repeat (4) send_clean();
        finish_by = cycle + longint'(WATCHDOG);
        do @(negedge llr_clk);
        while (!(credit == {4{2'(BUFFERS)}} && busy == 4'd0) && cycle < finish_by);
        @(posedge llr_clk);
        #1;

        // Two buffers on every engine, u_engine0's first about to free. With
        // follow, u_engine3's second is filled by the codeword just before
        // the erroneous one.
        run_start = -1;
        timing    = 1'b1;
        for (int k = 0; k < 4 * BUFFERS - int'(follow); k++) begin
            if (k == 0) send(MEDIUM, medium_index, BEATS, 1'b0);
            else send_slow();
            if (first_engine != k % 4) fail($sformatf("%s: setup codeword went to engine %0d, engine %0d expected", name, first_engine, k % 4));
        end
        if (follow) begin
            if (return_time < 0) begin
                fail($sformatf("%s: no return time measured", name));
                return;
            end
            while (run_start < 0 || cycle < run_start + return_time - longint'(BEATS - 64)) begin
                @(posedge llr_clk);
                #1;
            end
            send_slow();
            previous_edge = accept_edge;
            if (first_engine != 3) fail($sformatf("%s: codeword before the error went to engine %0d", name, first_engine));
        end else begin
            finish_by = cycle + longint'(WATCHDOG);
            do @(negedge llr_clk); while (credit[0] == 2'd0 && cycle < finish_by);
            if (return_time < 0) return_time = cycle - run_start;
            @(posedge llr_clk);
            #1;
        end
        timing = 1'b0;

        // Erroneous codeword, then the next one offered at once
        send(MEDIUM, medium_index, length, 1'b1);
        error_edge = accept_edge;
        error_tag  = first_tag;
        if (first_engine != 0) fail($sformatf("%s: erroneous codeword went to engine %0d", name, first_engine));
        if (first_credit != {2'd0, 2'd0, 2'd0, 2'd1}) fail($sformatf("%s: credits %0d %0d %0d %0d at its first beat",
                                                                     name, first_credit[0], first_credit[1], first_credit[2], first_credit[3]));
        if (first_tags != TAGS - 1) fail($sformatf("%s: %0d slots in use at its first beat", name, first_tags));
        if (follow && first_ready != previous_edge) fail($sformatf("%s: first beat waited %0d cycles", name, first_ready - previous_edge));
        if (length > 1 && last_tags != TAGS) fail($sformatf("%s: %0d slots in use at its last beat", name, last_tags));
        slot_edge   = -1;
        buffer_edge = -1;
        watching    = 1'b1;
        send_clean();
        watching = 1'b0;
        ready    = int'(first_ready - error_edge);
        if (first_engine != 0) fail($sformatf("%s: next codeword went to engine %0d", name, first_engine));
        if (first_tag != error_tag) fail($sformatf("%s: next codeword took tag %0d, not the returned %0d", name, first_tag, error_tag));
        if (length == 1) slot_edge = 0;
        if (buffer_edge < 0 || ready < int'(buffer_edge)) begin
            fail($sformatf("%s: llr_ready from edge %0d, buffer back at edge %0d", name, ready, buffer_edge));
        end
        $display("%s: slot free at edge %0d, buffer at edge %0d, llr_ready high from edge %0d, next first beat taken at edge %0d",
                 name, slot_edge, buffer_edge, ready, ready + 1);
        if (ready < ready_least[follow][late]) ready_least[follow][late] = ready;
        if (ready > ready_most[follow][late]) ready_most[follow][late] = ready;
        if (ready > READY_LIMIT) fail($sformatf("%s: llr_ready from edge %0d, limit %0d", name, ready, READY_LIMIT));

        // Drain
        dec_ready = 1'b1;
        finish_by = cycle + longint'(WATCHDOG);
        do @(negedge llr_clk);
        while (!(credit == {4{2'(BUFFERS)}} && busy == 4'd0 && received == expected.size() && tags_used == 4'd0)
               && cycle < finish_by);
        if (cycle >= finish_by) fail($sformatf("%s: pool not idle (%0d of %0d words)", name, received, expected.size()));
        @(posedge llr_clk);
        #1;
    endtask

    // ==========================================================================
    // Sequence
    // ==========================================================================

    int alone_lengths [$]  = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 13, 100, 101, 102, 103, 350, 351, 352};
    int follow_lengths [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 13, 100, 351, 352};

    initial begin
        $readmemh("tests/cases/clean_llr.hex", clean_beats);
        $readmemh("tests/cases/clean_dec.hex", clean_words);
        $readmemh("tests/cases/capsrc_llr.hex", medium_beats);
        $readmemh("tests/cases/capsrc_cap20_dec.hex", medium_words);
        $readmemh("tests/cases/directed_llr.hex", slow_beats);
        $readmemh("tests/cases/directed_dec.hex", slow_words);
        for (int k = 0; k < int'(medium_words[0]) / WORDS; k++) begin
            if (medium_index < 0 && medium_words[WORDS * k + 1][72:68] inside {[4:8]}) medium_index = k;
        end
        if (medium_index < 0 || int'(clean_words[0]) != 4 * WORDS || int'(slow_words[0]) != 4 * WORDS) begin
            $display("ERROR: vectors unusable");
            $display("BENCH FAIL");
            $finish;
        end

        // Resets, then lock and the cap exchange
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ref_clk);
        core_rst_n = 1'b1;
        wait (llr_ready === 1'b1);
        @(posedge llr_clk);
        #1;

        foreach (alone_lengths[k]) trial(alone_lengths[k], 1'b0);
        foreach (follow_lengths[k]) trial(follow_lengths[k], 1'b1);

        $display("FIGURE ready_edge_alone %0d to %0d", ready_least[0][0], ready_most[0][0]);
        $display("FIGURE ready_edge_after_codeword %0d to %0d", ready_least[1][0], ready_most[1][0]);
        $display("FIGURE ready_edge_late %0d to %0d", ready_least[0][1] < ready_least[1][1] ? ready_least[0][1] : ready_least[1][1],
                 ready_most[0][1] > ready_most[1][1] ? ready_most[0][1] : ready_most[1][1]);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        wait (cycle == longint'(WATCHDOG) * 40);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
