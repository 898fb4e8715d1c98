// ==============================================================================
// engine_tb.sv : engine bench on the engine vector sets
// ==============================================================================

module engine_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import ldpc_pkg::*;

    localparam int CODEWORDS    = 6;
    localparam int WORDS        = 242;
    localparam int RESULT_WORDS = 5;
    localparam int WATCHDOG     = 400000;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        in_valid;
    logic        in_last;
    logic        in_abort;
    logic [3:0]  in_tag;
    logic [63:0] in_data;
    logic        in_credit;
    logic        out_req;
    logic        out_grant;
    logic        out_valid;
    logic        out_last;
    logic [3:0]  out_tag;
    logic [63:0] out_data;
    logic [4:0]  out_iter;
    logic        out_pass;
    logic [4:0]  cfg_iter_cap;
    logic        stat_busy;
    logic [1:0]  scan_out;

    ldpc_engine dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_last      (in_last),
        .in_abort     (in_abort),
        .in_tag       (in_tag),
        .in_data      (in_data),
        .in_credit    (in_credit),
        .out_req      (out_req),
        .out_grant    (out_grant),
        .out_valid    (out_valid),
        .out_last     (out_last),
        .out_tag      (out_tag),
        .out_data     (out_data),
        .out_iter     (out_iter),
        .out_pass     (out_pass),
        .cfg_iter_cap (cfg_iter_cap),
        .stat_busy    (stat_busy),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out)
    );

    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.333;
        end
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // ==========================================================================
    // Vectors and options
    // ==========================================================================

    logic [63:0] stream   [0:CODEWORDS*WORDS];
    logic [75:0] expected [0:CODEWORDS*RESULT_WORDS];

    int     cap;
    int     seed;
    bit     aborts;
    bit     stalls;
    bit     late_grant;
    int     errors;
    longint cycle;

    initial begin
        string set;
        if (!$value$plusargs("cap=%d", cap)) begin
            cap = 20;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        aborts = $test$plusargs("aborts");
        stalls = $test$plusargs("stalls");
        late_grant = $test$plusargs("late_grant");
        void'($urandom(seed));
        $readmemh("tests/cases/engine/engine_short_in.hex", stream);
        if (cap == 3) begin
            $readmemh("tests/cases/engine/engine_cap3_out.hex", expected);
        end else begin
            $readmemh("tests/cases/engine/engine_short_out.hex", expected);
        end
        if (int'(stream[0]) != CODEWORDS * WORDS || int'(expected[0]) != CODEWORDS * RESULT_WORDS) begin
            $display("vector files have %0d and %0d entries", int'(stream[0]), int'(expected[0]));
            $display("BENCH FAIL");
            $finish;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG) begin
            $display("watchdog at cycle %0d", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ==========================================================================
    // Dispatcher
    // ==========================================================================

    int credits;
    int abort_pending;
    int abort_cycle;

    always @(posedge clk) begin
        if (in_credit) begin
            if (abort_pending > 0) begin
                if (cycle - abort_cycle > 8) begin
                    $display("abort credit after %0d cycles", cycle - abort_cycle);
                    errors++;
                end
                abort_pending--;
            end
        end
    end

    task automatic send_word(input logic [63:0] data, input bit last, input bit abort, input int tag);
        if (stalls) begin
            while ($urandom_range(0, 3) == 0) begin
                @(negedge clk);
            end
        end
        in_valid = 1'b1;
        in_last  = last;
        in_abort = abort;
        in_tag   = 4'(tag);
        in_data  = data;
        @(negedge clk);
        in_valid = 1'b0;
        in_last  = 1'b0;
        in_abort = 1'b0;
        in_data  = 64'hx;
    endtask

    task automatic wait_credit();
        while (credits == 0) begin
            @(negedge clk);
        end
        credits--;
    endtask

    always @(posedge clk) begin
        if (in_credit) begin
            credits <= credits + 1;
            if (credits >= 2) begin
                $display("cycle %0d: credit beyond two buffers", cycle);
                errors++;
            end
        end
    end

    initial begin
        credits       = 2;
        abort_pending = 0;
        errors        = 0;
        cycle         = 0;
        in_valid      = 1'b0;
        in_last       = 1'b0;
        in_abort      = 1'b0;
        in_tag        = 4'd0;
        in_data       = 64'd0;
        cfg_iter_cap  = 5'(cap);
        rst_n         = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int c = 0; c < CODEWORDS; c++) begin
            if (aborts && (c % 2 == 1)) begin
                int length;
                length = (c == 1) ? 1 : $urandom_range(2, WORDS);
                wait_credit();
                for (int w = 0; w < length - 1; w++) begin
                    send_word(stream[1 + c * WORDS + w] ^ 64'h5a5a, 1'b0, 1'b0, c);
                end
                abort_pending++;
                abort_cycle = int'(cycle);
                send_word(64'd0, 1'b0, 1'b1, c);
            end
            wait_credit();
            for (int w = 0; w < WORDS; w++) begin
                send_word(stream[1 + c * WORDS + w], w == WORDS - 1, 1'b0, c);
            end
        end
    end

    // ==========================================================================
    // Reorder side
    // ==========================================================================

    int     received;
    longint grant_cycle;
    longint request_cycle [CODEWORDS];
    bit     request_seen;
    bit     granted;

    initial begin
        out_grant = 1'b0;
        received  = 0;
        granted   = 1'b0;
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            if (out_req && !granted) begin
                if (stalls) begin
                    repeat ($urandom_range(0, 40)) @(negedge clk);
                end

                // Longer than two iterations, so that the next codeword
                // stops while this result still waits
                if (late_grant) begin
                    repeat (1500) @(negedge clk);
                end
                out_grant   = 1'b1;
                grant_cycle = cycle;
                granted     = 1'b1;
                @(negedge clk);
                out_grant = 1'b0;
                // The request stays high until the grant has been seen
                @(negedge clk);
                @(negedge clk);
            end
        end
    end

    always @(posedge clk) begin
        if (out_req && !request_seen && received < CODEWORDS) begin
            request_cycle[received] = cycle;
        end
        request_seen <= out_req;
    end

    int word_in_burst;

    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            int          index;
            logic [75:0] want;
            index = received * RESULT_WORDS + word_in_burst;
            want  = expected[1 + index];
            if (word_in_burst == 0 && (cycle - grant_cycle < 1 || cycle - grant_cycle > 3)) begin
                $display("codeword %0d: burst starts %0d cycles after the grant", received, cycle - grant_cycle);
                errors++;
            end
            if (out_data !== want[63:0] || out_last !== want[64] || out_iter !== want[72:68] ||
                out_pass !== want[73] || out_tag !== 4'(received)) begin
                errors++;
                $display("codeword %0d word %0d: got %h last %b iter %0d pass %b tag %0d, expected %h last %b iter %0d pass %b",
                         received, word_in_burst, out_data, out_last, out_iter, out_pass, out_tag,
                         want[63:0], want[64], want[72:68], want[73]);
            end
            if (word_in_burst == RESULT_WORDS - 1) begin
                word_in_burst = 0;
                received++;
                granted = 1'b0;
            end else begin
                word_in_burst++;
            end
        end else if (rst_n && word_in_burst != 0) begin
            $display("codeword %0d: burst broken at word %0d", received, word_in_burst);
            errors++;
            word_in_burst = 0;
        end
    end

    // ==========================================================================
    // Finish and iteration time
    // ==========================================================================

    initial begin
        word_in_burst = 0;
        request_seen  = 1'b0;
        wait (received == CODEWORDS);
        repeat (20) @(negedge clk);
        if (stat_busy || credits != 2) begin
            $display("engine not idle at the end: busy %b credits %0d", stat_busy, credits);
            errors++;
        end
        report_rate();
        $display("engine: %0d codewords at cap %0d, %0d errors", received, cap, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Decodes run back to back after the first, so the request interval is
    // one decode. A line through interval against iterations gives the rate.
    task automatic report_rate();
        real sum_x;
        real sum_y;
        real sum_xx;
        real sum_xy;
        real slope;
        real offset;
        int  n;
        sum_x  = 0.0;
        sum_y  = 0.0;
        sum_xx = 0.0;
        sum_xy = 0.0;
        n      = 0;
        for (int c = 1; c < CODEWORDS; c++) begin
            real x;
            real y;
            x = real'(expected[1 + c * RESULT_WORDS][72:68]);
            y = real'(request_cycle[c] - request_cycle[c-1]);
            $display("codeword %0d: %0d iterations, %0d cycles", c, int'(x), int'(y));
            sum_x  += x;
            sum_y  += y;
            sum_xx += x * x;
            sum_xy += x * y;
            n++;
        end
        slope  = (n * sum_xy - sum_x * sum_y) / (n * sum_xx - sum_x * sum_x);
        offset = (sum_y - slope * sum_x) / n;
        $display("cycles per iteration %0.1f, cycles per codeword beyond that %0.1f", slope, offset);
    endtask

endmodule
