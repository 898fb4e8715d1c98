// ==============================================================================
// latency_tb.sv : lane latency between the hub and the engines
// ==============================================================================

`timescale 1ns / 1ps

module latency_tb;

    localparam int BEATS      = 352;
    localparam int CODEWORDS  = 8;
    localparam int LIMIT      = 4;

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

    // Registers at both ends of each lane, sampled at falling core edges
    logic [3:0]       launch_valid;
    logic [3:0]       arrive_valid;
    logic [3:0][63:0] arrive_data;
    logic [3:0]       store_write;
    logic [3:0][63:0] store_data;
    logic [3:0]       result_valid;
    logic [3:0][63:0] result_data;

    assign launch_valid = dut.u_dispatch.in_valid & {4{!dut.u_dispatch.in_abort}};

    assign arrive_valid = {dut.u_engine3.in_valid_q & !dut.u_engine3.in_abort_q,
                           dut.u_engine2.in_valid_q & !dut.u_engine2.in_abort_q,
                           dut.u_engine1.in_valid_q & !dut.u_engine1.in_abort_q,
                           dut.u_engine0.in_valid_q & !dut.u_engine0.in_abort_q};
    assign arrive_data  = {dut.u_engine3.in_data_q, dut.u_engine2.in_data_q,
                           dut.u_engine1.in_data_q, dut.u_engine0.in_data_q};
    assign store_write  = {dut.u_engine3.u_istore.write_enable, dut.u_engine2.u_istore.write_enable,
                           dut.u_engine1.u_istore.write_enable, dut.u_engine0.u_istore.write_enable};
    assign store_data   = {dut.u_engine3.u_istore.write_data, dut.u_engine2.u_istore.write_data,
                           dut.u_engine1.u_istore.write_data, dut.u_engine0.u_istore.write_data};
    assign result_valid = {dut.u_engine3.out_valid, dut.u_engine2.out_valid,
                           dut.u_engine1.out_valid, dut.u_engine0.out_valid};
    assign result_data  = {dut.u_engine3.out_data, dut.u_engine2.out_data,
                           dut.u_engine1.out_data, dut.u_engine0.out_data};

    // ==========================================================================
    // Measurement
    // ==========================================================================

    // A hop count is the number of rising core edges from the one that loads
    // the launching register to the one that captures the word at the far
    // end: the engine's input register and its intrinsic SRAM for dispatch,
    // the reorder buffer's SRAM for results. The intrinsic SRAM captures one
    // edge after the input register. All three counts are held to LIMIT.
    longint      cycle = 0;
    int          errors = 0;
    longint      dispatch_launch [4][$];
    logic [63:0] dispatch_word [4][$];
    longint      store_launch [4][$];
    logic [63:0] store_word [4][$];
    longint      result_launch [4][$];
    logic [63:0] result_word [4][$];
    int          dispatch_most [4] = '{0, 0, 0, 0};
    int          dispatch_least [4] = '{99, 99, 99, 99};
    int          store_most [4] = '{0, 0, 0, 0};
    int          store_least [4] = '{99, 99, 99, 99};
    int          result_most [4] = '{0, 0, 0, 0};
    int          result_least [4] = '{99, 99, 99, 99};
    int          dispatch_count [4] = '{0, 0, 0, 0};
    int          store_count [4] = '{0, 0, 0, 0};
    int          result_count [4] = '{0, 0, 0, 0};

    // Lane depths as the design under test sets them
    int lane_stages [4];

    initial begin
        lane_stages = '{dut.u_lane0.STAGES, dut.u_lane1.STAGES, dut.u_lane2.STAGES, dut.u_lane3.STAGES};
    end

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, what);
    endtask

    always @(posedge llr_clk) cycle++;

    always @(negedge llr_clk) begin
        if (core_rst_n && dut.core_reset_n) begin
            for (int e = 0; e < 4; e++) begin
                int hops;
                if (launch_valid[e]) begin
                    dispatch_launch[e].push_back(cycle);
                    dispatch_word[e].push_back(dut.u_dispatch.in_data);
                    store_launch[e].push_back(cycle);
                    store_word[e].push_back(dut.u_dispatch.in_data);
                end
                if (arrive_valid[e]) begin
                    if (dispatch_launch[e].size() == 0) begin
                        fail($sformatf("engine %0d input register loaded with no word launched", e));
                    end else begin
                        hops = int'(cycle - dispatch_launch[e].pop_front());
                        if (arrive_data[e] !== dispatch_word[e].pop_front()) begin
                            fail($sformatf("engine %0d input register holds another word than the one launched", e));
                        end
                        dispatch_count[e]++;
                        if (hops > dispatch_most[e]) dispatch_most[e] = hops;
                        if (hops < dispatch_least[e]) dispatch_least[e] = hops;
                        if (hops > LIMIT) begin
                            fail($sformatf("dispatch to engine %0d took %0d cycles to the input register, limit %0d",
                                           e, hops, LIMIT));
                        end
                    end
                end
                if (store_write[e]) begin
                    if (store_launch[e].size() == 0) begin
                        fail($sformatf("engine %0d intrinsic write with no word launched", e));
                    end else begin
                        hops = int'(cycle + 1 - store_launch[e].pop_front());
                        if (store_data[e] !== store_word[e].pop_front()) begin
                            fail($sformatf("engine %0d intrinsic SRAM writes another word than the one launched", e));
                        end
                        store_count[e]++;
                        if (hops > store_most[e]) store_most[e] = hops;
                        if (hops < store_least[e]) store_least[e] = hops;
                        if (hops > LIMIT) begin
                            fail($sformatf("dispatch to engine %0d took %0d cycles to the intrinsic SRAM, limit %0d",
                                           e, hops, LIMIT));
                        end
                    end
                end
                if (result_valid[e]) begin
                    result_launch[e].push_back(cycle);
                    result_word[e].push_back(result_data[e]);
                end
                if (dut.hub_out_valid[e]) begin
                    if (!dut.u_rob.u_sram.enable || !dut.u_rob.u_sram.write) begin
                        fail($sformatf("result word of engine %0d at the reorder buffer without an SRAM write", e));
                    end else if (result_launch[e].size() == 0) begin
                        fail($sformatf("reorder buffer write from engine %0d with no word launched", e));
                    end else begin
                        hops = int'(cycle + 1 - result_launch[e].pop_front());
                        if (dut.u_rob.u_sram.write_data !== result_word[e].pop_front()) begin
                            fail($sformatf("reorder buffer writes another word than engine %0d sent", e));
                        end
                        result_count[e]++;
                        if (hops > result_most[e]) result_most[e] = hops;
                        if (hops < result_least[e]) result_least[e] = hops;
                        if (hops > LIMIT) begin
                            fail($sformatf("result of engine %0d took %0d cycles to the reorder buffer, limit %0d",
                                           e, hops, LIMIT));
                        end
                    end
                end
            end
        end
    end

    // ==========================================================================
    // Traffic
    // ==========================================================================

    logic [131:0] beats [0:8448];
    int           released = 0;

    always @(posedge dec_clk) begin
        if (dec_valid && dec_ready && dec_last) released++;
    end

    initial begin
        string llr_file;
        int    count;
        if (!$value$plusargs("llr=%s", llr_file)) llr_file = "tests/cases/short_llr.hex";
        $readmemh(llr_file, beats);
        count = int'(beats[0]);
        if (count < CODEWORDS * BEATS) begin
            $display("ERROR: %s holds %0d beats, %0d needed", llr_file, count, CODEWORDS * BEATS);
            $display("BENCH FAIL");
            $finish;
        end

        #400;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait (llr_ready === 1'b1);

        // Back to back, so that every engine takes codewords
        for (int i = 0; i < CODEWORDS * BEATS; i++) begin
            @(posedge llr_clk);
            #1;
            llr_valid = 1'b1;
            llr_data  = beats[i + 1][127:0];
            llr_last  = beats[i + 1][128];
            do begin
                @(posedge llr_clk);
            end while (!llr_ready);
            #1;
            llr_valid = 1'b0;
            llr_last  = 1'b0;
        end

        fork
            wait (released == CODEWORDS);
            #(2.0e5);
        join_any
        disable fork;
        if (released != CODEWORDS) fail($sformatf("%0d of %0d codewords released", released, CODEWORDS));

        // Counts per engine
        for (int e = 0; e < 4; e++) begin
            if (dispatch_count[e] == 0 || store_count[e] == 0 || result_count[e] == 0) begin
                fail($sformatf("engine %0d took no codeword", e));
            end
            $display("engine %0d, lane stages %0d: dispatch %0d to %0d cycles to the input register, %0d to %0d to the intrinsic SRAM; result %0d to %0d cycles to the reorder buffer (%0d, %0d and %0d words)",
                     e, lane_stages[e], dispatch_least[e], dispatch_most[e], store_least[e], store_most[e],
                     result_least[e], result_most[e], dispatch_count[e], store_count[e], result_count[e]);
        end

        // Misses, printed past the cap on error lines
        for (int e = 0; e < 4; e++) begin
            if (dispatch_most[e] > LIMIT) begin
                $display("engine %0d over the limit: %0d cycles to the input register, limit %0d",
                         e, dispatch_most[e], LIMIT);
            end
            if (store_most[e] > LIMIT) begin
                $display("engine %0d over the limit: %0d cycles to the intrinsic SRAM, limit %0d",
                         e, store_most[e], LIMIT);
            end
            if (result_most[e] > LIMIT) begin
                $display("engine %0d over the limit: %0d cycles to the reorder buffer, limit %0d",
                         e, result_most[e], LIMIT);
            end
        end

        for (int e = 0; e < 4; e++) begin
            if (dispatch_launch[e].size() != 0 || store_launch[e].size() != 0 || result_launch[e].size() != 0) begin
                fail($sformatf("engine %0d: %0d words launched and not arrived", e,
                               dispatch_launch[e].size() + store_launch[e].size() + result_launch[e].size()));
            end
        end
        $display("FIGURE dispatch_cycles_engine0 %0d", dispatch_most[0]);
        $display("FIGURE store_cycles_engine0 %0d", store_most[0]);
        $display("FIGURE result_cycles_engine0 %0d", result_most[0]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
