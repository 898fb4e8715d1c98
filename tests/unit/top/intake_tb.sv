// ==============================================================================
// intake_tb.sv : intake sorter against the model's intake()
// ==============================================================================

`timescale 1ns / 1ps

module intake_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         llr_valid = 1'b0;
    logic         llr_ready = 1'b0;
    logic         llr_last = 1'b0;
    logic [127:0] llr_data = '0;
    logic         codeword_start;
    logic         codeword_error;
    logic         boundary_next;
    logic         list_valid;
    logic         list_last;
    logic         list_abort;
    logic [175:0] list_data;
    logic         frame_error;

    intake dut (.*);

    always #4.1665 clk = ~clk;

    logic [131:0] beats  [0:8191];
    logic [179:0] events [0:2047];
    int           beat_count;
    int           event_count;
    int           seen = 0;
    int           errors = 0;
    int           frame_errors = 0;
    int           starts = 0;
    int           gap_percent = 30;
    string        folder;

    // ------------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && (list_valid || list_abort)) begin
            logic [3:0] kind;
            kind = list_abort ? 4'd2 : (list_last ? 4'd1 : 4'd0);
            if (seen >= event_count) begin
                errors++;
                $display("FAIL extra event kind %0d", kind);
            end else if (kind != events[seen + 1][179:176]
                         || (!list_abort && list_data != events[seen + 1][175:0])) begin
                errors++;
                if (errors < 10) begin
                    $display("FAIL event %0d kind %0d/%0d", seen, kind, events[seen + 1][179:176]);
                    $display("     got      %044x", list_data);
                    $display("     expected %044x", events[seen + 1][175:0]);
                end
            end
            seen++;
        end
        if (rst_n) begin
            frame_errors += frame_error;
            starts       += codeword_start;
        end
    end

    // ------------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = "build/top_rtl/intake";
        void'($value$plusargs("gap=%d", gap_percent));
        $readmemh({folder, "/beats.hex"}, beats);
        $readmemh({folder, "/events.hex"}, events);
        beat_count  = beats[0];
        event_count = events[0][31:0];

        repeat (4) @(posedge clk);
        rst_n     <= 1'b1;
        llr_ready <= 1'b1;
        for (int beat = 1; beat <= beat_count; beat++) begin
            while ($urandom_range(99) < gap_percent) begin
                llr_valid <= 1'b0;
                @(posedge clk);
            end
            llr_valid <= 1'b1;
            llr_last  <= beats[beat][128];
            llr_data  <= beats[beat][127:0];
            @(posedge clk);
        end
        llr_valid <= 1'b0;
        repeat (20) @(posedge clk);

        $display("FIGURE intake_events %0d of %0d", seen, event_count);
        $display("FIGURE intake_frame_errors %0d", frame_errors);
        $display("FIGURE intake_starts %0d", starts);
        if (seen != event_count) begin
            errors++;
            $display("FAIL %0d events expected, %0d seen", event_count, seen);
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
