// ==============================================================================
// credit_tb.sv : dispatch in the cycle an engine's credit returns
// ==============================================================================

`timescale 1ns / 1ps

module credit_tb;

    localparam int BEATS     = 352;
    localparam int WORDS     = 5;
    localparam int TAGS      = 12;
    localparam int BUFFERS   = 2;
    localparam int MOST      = 64;
    localparam int HITS      = 2;
    localparam int ATTEMPTS  = 3;
    localparam int WATCHDOG  = 120000;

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
    initial begin
        #13.0;
        forever #25 ring_clk = ~ring_clk;
    end

    // ==========================================================================
    // Probes
    // ==========================================================================

    // Credit return: the dispatcher's in_credit input, the last backward
    // register of each lane (hub_in_credit), counted by the dispatcher at the
    // edge that ends the cycle in which it is high.
    logic [3:0]      hub_credit;
    logic [3:0][1:0] hub_count;
    logic [3:0]      hub_valid;
    logic            hub_end;
    logic [3:0]      hub_tag;
    logic            tag_free;
    logic [3:0]      engine_valid;
    logic [3:0]      engine_end;
    logic [3:0]      engine_credit;

    assign hub_credit    = dut.u_dispatch.in_credit;
    assign hub_count     = dut.u_dispatch.credit_q;
    assign hub_valid     = dut.u_dispatch.in_valid;
    assign hub_end       = dut.u_dispatch.in_last | dut.u_dispatch.in_abort;
    assign hub_tag       = dut.u_dispatch.in_tag;
    assign tag_free      = dut.u_dispatch.tag_free;
    assign engine_valid  = {dut.u_engine3.in_valid, dut.u_engine2.in_valid,
                            dut.u_engine1.in_valid, dut.u_engine0.in_valid};
    assign engine_end    = {dut.u_engine3.in_last | dut.u_engine3.in_abort,
                            dut.u_engine2.in_last | dut.u_engine2.in_abort,
                            dut.u_engine1.in_last | dut.u_engine1.in_abort,
                            dut.u_engine0.in_last | dut.u_engine0.in_abort};
    assign engine_credit = {dut.u_engine3.in_credit, dut.u_engine2.in_credit,
                            dut.u_engine1.in_credit, dut.u_engine0.in_credit};

    int lane_stages [4];

    initial begin
        lane_stages = '{dut.u_lane0.STAGES, dut.u_lane1.STAGES, dut.u_lane2.STAGES, dut.u_lane3.STAGES};
    end

    // ==========================================================================
    // Vectors
    // ==========================================================================

    // Fast codewords decode in one or two iterations, slow ones in five to
    // eight, so that an engine with a slow one stays full while a fast one
    // on the target engine comes back.
    logic [131:0] fast_beats [0:5632];
    logic [75:0]  fast_words [0:80];
    logic [131:0] slow_beats [0:8448];
    logic [75:0]  slow_words [0:120];
    int           fast_pick [$];
    int           slow_pick [$];
    int           fast_next = 0;
    int           slow_next = 0;

    // ==========================================================================
    // Bookkeeping
    // ==========================================================================

    typedef struct {
        bit     slow;
        int     index;
        int     engine;
        longint start;
        bit     coincident;
        bit     starved;
        bit     tag_wait;
        longint since_credit;
    } codeword_t;

    // Run state
    codeword_t book [MOST];
    longint    cycle         = 0;
    int        errors        = 0;
    bit        running       = 1'b0;
    bit        late          = 1'b0;
    int        offered       = 0;
    int        started       = 0;
    int        launched      = 0;
    int        received      = 0;
    int        beat          = 0;
    int        tags_used     = 0;
    bit        expect_check  = 1'b0;
    bit        expect_ready  = 1'b0;
    bit        ready_wrong   = 1'b0;
    bit        waited        = 1'b0;
    bit        waited_credit = 1'b0;

    // Credit bookkeeping per engine
    int        credit [4]           = '{BUFFERS, BUFFERS, BUFFERS, BUFFERS};
    int        spent [4]            = '{0, 0, 0, 0};
    int        taken [4]            = '{0, 0, 0, 0};
    int        held [4]             = '{0, 0, 0, 0};
    int        returned [4]         = '{0, 0, 0, 0};
    int        arrived [4]          = '{0, 0, 0, 0};
    longint    last_arrival [4]     = '{-1, -1, -1, -1};
    longint    pulse_cycle [4][$];
    bit        hub_streaming [4]    = '{0, 0, 0, 0};
    bit        engine_streaming [4] = '{0, 0, 0, 0};
    bit        count_wrong [4]      = '{0, 0, 0, 0};

    // Hits and waits are counted at the first beat to steer the traffic,
    // the rest once the stream shows which engine took the codeword.
    int        hits [4]          = '{0, 0, 0, 0};
    int        waits [4]         = '{0, 0, 0, 0};
    int        codewords [4]     = '{0, 0, 0, 0};
    int        same_cycle [4]    = '{0, 0, 0, 0};
    int        starved [4]       = '{0, 0, 0, 0};
    int        starved_least [4] = '{99, 99, 99, 99};
    int        starved_most [4]  = '{0, 0, 0, 0};
    int        tag_waits [4]     = '{0, 0, 0, 0};
    int        lane_least [4]    = '{99, 99, 99, 99};
    int        lane_most [4]     = '{0, 0, 0, 0};

    task automatic fail(input string what, input bit loud = 1'b0);
        errors++;
        if (errors <= 20 || loud) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Engine choice at a first beat
    function automatic int choose(input int count [4]);
        for (int e = 0; e < 4; e++) if (count[e] == BUFFERS) return e;
        for (int e = 0; e < 4; e++) if (count[e] > 0) return e;
        return -1;
    endfunction

    // ==========================================================================
    // Monitor
    // ==========================================================================

    always @(posedge llr_clk) cycle++;

    always @(negedge llr_clk) begin
        if (running && core_rst_n && dut.core_reset_n) begin
            bit accept;
            accept = llr_valid && llr_ready;

            // Dispatcher credit counters
            for (int e = 0; e < 4; e++) begin
                if (int'(hub_count[e]) != credit[e] && !count_wrong[e]) begin
                    fail($sformatf("engine %0d: dispatcher holds %0d credits, %0d expected", e, hub_count[e], credit[e]));
                end
                count_wrong[e] = int'(hub_count[e]) != credit[e];
            end

            // Ready against the counts
            if (expect_check && llr_ready !== expect_ready && !ready_wrong) begin
                string place;
                if (beat == 0) place = "at a boundary";
                else place = "within a codeword";
                fail($sformatf("llr_ready %b, %b expected %s (credits %0d %0d %0d %0d, tags in use %0d)",
                               llr_ready, expect_ready, place, credit[0], credit[1], credit[2], credit[3], tags_used));
            end
            ready_wrong = expect_check && llr_ready !== expect_ready;

            // First beat spends a credit
            if (accept && beat == 0) begin
                int engine;
                engine = choose(credit);
                if (started >= MOST) begin
                    fail("codeword book full");
                end else if (engine < 0) begin
                    fail($sformatf("codeword %0d accepted with no engine credit", started));
                end else begin
                    book[started].engine       = engine;
                    book[started].start        = cycle;
                    book[started].coincident   = hub_credit[engine];
                    book[started].starved      = waited_credit;
                    book[started].tag_wait     = waited && !waited_credit;
                    book[started].since_credit = last_arrival[engine] < 0 ? -1 : cycle - last_arrival[engine];
                    if (hub_credit[engine]) hits[engine]++;
                    if (waited_credit) waits[engine]++;
                    credit[engine]--;
                    spent[engine]++;
                end
                if (tags_used == TAGS) fail($sformatf("codeword %0d accepted with every tag in use", started));
                tags_used++;
                started++;
            end

            // Offers held off
            waited        = llr_valid && !llr_ready && beat == 0;
            waited_credit = waited && choose(credit) < 0;
            if (accept) beat = (llr_last || beat == BEATS - 1) ? 0 : beat + 1;

            // Credit returns at the hub
            for (int e = 0; e < 4; e++) begin
                if (hub_credit[e]) begin
                    credit[e]++;
                    arrived[e]++;
                    last_arrival[e] = cycle;
                    if (credit[e] > BUFFERS) fail($sformatf("engine %0d: credit %0d above %0d", e, credit[e], BUFFERS));
                end
            end
            if (tag_free) begin
                tags_used--;
                if (tags_used < 0) fail("tag freed with none in use");
            end

            expect_ready = beat != 0 || (choose(credit) >= 0 && tags_used < TAGS);
            expect_check = 1'b1;

            // Streams leaving the dispatcher
            if ($countones(hub_valid) > 1) fail($sformatf("dispatcher drives %b", hub_valid));
            for (int e = 0; e < 4; e++) begin
                if (hub_valid[e]) begin
                    if (!hub_streaming[e]) begin
                        int k;
                        k = launched++;
                        if (k >= started) begin
                            fail($sformatf("stream to engine %0d with no codeword accepted", e));
                        end else begin
                            if (book[k].engine != e) begin
                                fail($sformatf("codeword %0d (first beat in cycle %0d) went to engine %0d, engine %0d expected",
                                               k, book[k].start, e, book[k].engine));
                            end else begin
                                codewords[e]++;
                                if (book[k].coincident) begin
                                    same_cycle[e]++;
                                    if (same_cycle[e] <= 3) begin
                                        $display("engine %0d: codeword %0d, first beat and credit return both in cycle %0d, first word out in cycle %0d",
                                                 e, k, book[k].start, cycle);
                                    end
                                end
                                if (book[k].tag_wait) tag_waits[e]++;
                                if (book[k].starved) begin
                                    starved[e]++;
                                    if (book[k].since_credit < longint'(starved_least[e])) starved_least[e] = int'(book[k].since_credit);
                                    if (book[k].since_credit > longint'(starved_most[e])) starved_most[e] = int'(book[k].since_credit);
                                    $display("engine %0d: codeword %0d offered with no credit left, credit return in cycle %0d, first beat in cycle %0d",
                                             e, k, last_arrival[e] < 0 ? -1 : book[k].start - book[k].since_credit, book[k].start);
                                end
                            end
                            if (hub_tag != 4'(k % TAGS)) fail($sformatf("codeword %0d has tag %0d, %0d expected", k, hub_tag, k % TAGS));
                        end
                        hub_streaming[e] = 1'b1;
                    end
                    if (hub_end) hub_streaming[e] = 1'b0;
                end
            end

            // Buffers held by engines
            for (int e = 0; e < 4; e++) begin
                if (engine_valid[e]) begin
                    if (!engine_streaming[e]) begin
                        taken[e]++;
                        held[e]++;
                        if (taken[e] > spent[e]) fail($sformatf("engine %0d: stream arrives with no credit spent", e));
                        if (held[e] > BUFFERS) fail($sformatf("engine %0d: stream into a third buffer", e));
                    end
                    engine_streaming[e] = !engine_end[e];
                end
                if (engine_credit[e]) begin
                    returned[e]++;
                    held[e]--;
                    pulse_cycle[e].push_back(cycle);
                    if (held[e] < 0) fail($sformatf("engine %0d: credit pulse with no buffer held", e));
                end
                if (hub_credit[e]) begin
                    if (pulse_cycle[e].size() == 0) begin
                        fail($sformatf("engine %0d: credit at the hub with no pulse from the engine", e));
                    end else begin
                        int hops;
                        hops = int'(cycle - pulse_cycle[e].pop_front());
                        if (hops < lane_least[e]) lane_least[e] = hops;
                        if (hops > lane_most[e]) lane_most[e] = hops;
                    end
                end
            end
        end
    end

    // ==========================================================================
    // Decoded port
    // ==========================================================================

    always @(negedge dec_clk) begin
        if (running && dec_valid && dec_ready) begin
            int k;
            int w;
            logic [75:0] expected;
            k = received / WORDS;
            w = received % WORDS;
            if (k >= started) begin
                fail("decoded word with no codeword accepted");
            end else begin
                expected = book[k].slow ? slow_words[WORDS * book[k].index + w + 1]
                                        : fast_words[WORDS * book[k].index + w + 1];
                if ({dec_pass, dec_iter, dec_last, dec_data} !== {expected[73:68], expected[64:0]}) begin
                    fail($sformatf("codeword %0d word %0d: got %0d %0d %0d %016x, expected %019x",
                                   k, w, dec_pass, dec_iter, dec_last, dec_data, expected));
                end
            end
            received++;
        end
    end

    // ==========================================================================
    // Traffic
    // ==========================================================================

    typedef enum {HIT, STARVE, DONE} phase_t;

    phase_t phase        = HIT;
    int     target       = 0;
    int     attempts [4] = '{0, 0, 0, 0};
    int     choice;
    bit     send;
    bit     attempt;

    // Next engine short of hits
    function automatic int next_target(input int from);
        for (int step = 1; step <= 4; step++) begin
            int e;
            e = (from + step) % 4;
            if (hits[e] < HITS && attempts[e] < ATTEMPTS) return e;
        end
        return -1;
    endfunction

    // With +late a first beat is held low in any cycle that returns the
    // credit of the engine it would go to, so the case under test never
    // happens and the count check must fail.
    function automatic bit held_back();
        int engine;
        engine = choose(credit);
        return late && engine >= 0 && hub_credit[engine];
    endfunction

    // Called just after a rising edge, returns just after the edge that
    // follows the codeword's last accepted beat
    task automatic send_codeword(input bit slow);
        int index;
        if (slow) begin
            index = slow_pick[slow_next % slow_pick.size()];
            slow_next++;
        end else begin
            index = fast_pick[fast_next % fast_pick.size()];
            fast_next++;
        end
        book[offered].slow  = slow;
        book[offered].index = index;
        offered++;
        for (int b = 0; b < BEATS; b++) begin
            llr_data = slow ? slow_beats[BEATS * index + b + 1][127:0] : fast_beats[BEATS * index + b + 1][127:0];
            llr_last = slow ? slow_beats[BEATS * index + b + 1][128] : fast_beats[BEATS * index + b + 1][128];
            forever begin
                llr_valid = !(b == 0 && held_back());
                @(negedge llr_clk);
                if (llr_valid && llr_ready) break;
                @(posedge llr_clk);
                #1;
            end
            @(posedge llr_clk);
            #1;
        end
        llr_valid = 1'b0;
        llr_last  = 1'b0;
    endtask

    initial begin
        string fast_file;
        string slow_file;
        longint finish_by;

        if (!$value$plusargs("fast=%s", fast_file)) fast_file = "tests/cases/short";
        if (!$value$plusargs("slow=%s", slow_file)) slow_file = "tests/cases/workload";
        late = $test$plusargs("late");
        $readmemh({fast_file, "_llr.hex"}, fast_beats);
        $readmemh({fast_file, "_dec.hex"}, fast_words);
        $readmemh({slow_file, "_llr.hex"}, slow_beats);
        $readmemh({slow_file, "_dec.hex"}, slow_words);

        // Codewords by iteration count
        for (int k = 0; k < int'(fast_words[0]) / WORDS; k++) begin
            if (fast_words[WORDS * k + 1][72:68] <= 2) fast_pick.push_back(k);
        end
        for (int k = 0; k < int'(slow_words[0]) / WORDS; k++) begin
            if (slow_words[WORDS * k + 1][72:68] inside {[5:8]}) slow_pick.push_back(k);
        end
        if (fast_pick.size() == 0 || slow_pick.size() == 0
            || int'(fast_beats[0]) != BEATS * int'(fast_words[0]) / WORDS
            || int'(slow_beats[0]) != BEATS * int'(slow_words[0]) / WORDS) begin
            $display("ERROR: vectors %s and %s unusable (%0d fast, %0d slow codewords)",
                     fast_file, slow_file, fast_pick.size(), slow_pick.size());
            $display("BENCH FAIL");
            $finish;
        end
        $display("%0d fast codewords from %s, %0d slow from %s", fast_pick.size(), fast_file, slow_pick.size(), slow_file);
        if (late) $display("first beats held one cycle past their engine's credit return");

        #400;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait (llr_ready === 1'b1);
        @(posedge llr_clk);
        running = 1'b1;
        #1;

        // Engines below the target are filled at once to leave them without
        // credit. Otherwise the offer waits for the chosen engine's credit at
        // the hub, read just after the edge that raises it, and goes in that
        // cycle; in STARVE every offer is made at once and held.
        while (phase != DONE) begin
            choice  = choose(credit);
            attempt = 1'b0;
            case (phase)
                HIT: begin
                    if (choice < 0) begin
                        send = 1'b0;
                    end else if (credit[choice] == BUFFERS || choice < target) begin
                        send = 1'b1;
                    end else begin
                        send    = hub_credit[choice];
                        attempt = hub_credit[choice] && choice == target;
                    end
                end
                default: send = 1'b1;
            endcase

            if (send) begin
                send_codeword(phase == HIT && choice >= 0 && choice == target ? 1'b0 : 1'b1);
                if (attempt) begin
                    attempts[target]++;
                    target = next_target(target);
                    if (target < 0) phase = STARVE;
                end else if (phase == HIT && target >= 0 && hits[target] >= HITS) begin
                    target = next_target(target);
                    if (target < 0) phase = STARVE;
                end
                if (offered >= MOST - 8 && phase == HIT) phase = STARVE;
                if (offered >= MOST - 1) phase = DONE;
            end else begin
                llr_valid = 1'b0;
                @(posedge llr_clk);
                #1;
            end
            if (phase == STARVE && waits[0] != 0 && waits[1] != 0 && waits[2] != 0 && waits[3] != 0) phase = DONE;
        end
        llr_valid = 1'b0;

        // Drain
        finish_by = cycle + longint'(WATCHDOG);
        while (received < WORDS * offered && cycle < finish_by) @(posedge llr_clk);
        repeat (100) @(posedge llr_clk);
        if (received != WORDS * offered) fail($sformatf("%0d of %0d decoded words", received, WORDS * offered));

        // Credits home
        for (int e = 0; e < 4; e++) begin
            if (credit[e] != BUFFERS || held[e] != 0 || pulse_cycle[e].size() != 0 || taken[e] != spent[e]
                || returned[e] != arrived[e] || arrived[e] != spent[e]) begin
                fail($sformatf("engine %0d: credits not conserved (%0d at the hub, %0d spent, %0d streams in, %0d pulses out, %0d back)",
                               e, credit[e], spent[e], taken[e], returned[e], arrived[e]));
            end
        end
        if (tags_used != 0) fail($sformatf("%0d tags still in use", tags_used));
        if (launched != started || started != offered) begin
            fail($sformatf("%0d codewords offered, %0d accepted, %0d streamed", offered, started, launched));
        end

        // Counts per engine
        for (int e = 0; e < 4; e++) begin
            $display("engine %0d, lane stages %0d: %0d codewords, %0d in a credit-return cycle, %0d after a wait with every credit out (%0d to %0d cycles after the return), %0d after a wait for a tag; credit %0d to %0d cycles down the lane",
                     e, lane_stages[e], codewords[e], same_cycle[e], starved[e],
                     starved[e] != 0 ? starved_least[e] : 0, starved_most[e], tag_waits[e], lane_least[e], lane_most[e]);
        end
        $display("FIGURE codewords %0d", offered);
        $display("FIGURE cycles %0d", cycle);
        for (int e = 0; e < 4; e++) $display("FIGURE same_cycle_engine%0d %0d", e, same_cycle[e]);
        for (int e = 0; e < 4; e++) begin
            if (same_cycle[e] == 0) fail($sformatf("engine %0d: no codeword started in the cycle its credit returned", e), 1'b1);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        wait (cycle == 4 * WATCHDOG);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
