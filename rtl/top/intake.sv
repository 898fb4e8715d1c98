// ==============================================================================
// intake.sv : LLR port, beat count and 16-of-64 sorter
// ==============================================================================

module intake (
    input  logic         clk,
    input  logic         rst_n,

    // LLR port
    input  logic         llr_valid,
    input  logic         llr_ready,
    input  logic         llr_last,
    input  logic [127:0] llr_data,

    // Codeword events of this cycle, toward the dispatcher
    output logic         codeword_start,
    output logic         codeword_error,
    output logic         boundary_next,

    // Lists, in order with the markers of dropped codewords
    output logic         list_valid,
    output logic         list_last,
    output logic         list_abort,
    output logic [175:0] list_data,

    output logic         frame_error
);

    typedef logic [15:0][11:0] beat_keys_t;
    typedef logic [15:0][13:0] entries_t;

    // ------------------------------------------------------------------------------
    // Networks
    // ------------------------------------------------------------------------------

    // One level of the bitonic sorter on {llr, lane} keys
    function automatic beat_keys_t sort_level(input beat_keys_t keys, input int block, input int span);
        beat_keys_t out;
        out = keys;
        for (int i = 0; i < 16; i++) begin
            if ((i & span) == 0) begin
                if ((keys[i] > keys[i+span]) == ((i & block) == 0)) begin
                    out[i]      = keys[i+span];
                    out[i+span] = keys[i];
                end
            end
        end
        return out;
    endfunction

    // One ascending level of the bitonic merger on {llr, element} entries
    function automatic entries_t merge_level(input entries_t entries, input int span);
        entries_t out;
        out = entries;
        for (int i = 0; i < 16; i++) begin
            if ((i & span) == 0) begin
                if (entries[i] > entries[i+span]) begin
                    out[i]      = entries[i+span];
                    out[i+span] = entries[i];
                end
            end
        end
        return out;
    endfunction

    // Smallest 16 of two ascending lists, as a bitonic sequence
    function automatic entries_t half_clean(input entries_t first, input entries_t second);
        entries_t out;
        for (int i = 0; i < 16; i++) begin
            out[i] = (first[i] < second[15-i]) ? first[i] : second[15-i];
        end
        return out;
    endfunction

    // ------------------------------------------------------------------------------
    // Beat count and frame errors
    // ------------------------------------------------------------------------------

    logic       accept;
    logic [8:0] beat_q;
    logic [8:0] beat_next;
    logic       final_beat;
    logic       ends;

    assign accept     = llr_valid & llr_ready;
    assign final_beat = (beat_q == 9'd351);
    assign ends       = llr_last | final_beat;

    // An early llr_last, or beat 352 without it, drops the codeword
    assign codeword_start = accept & (beat_q == 9'd0);
    assign codeword_error = accept & (llr_last ^ final_beat);

    always_comb begin
        beat_next = beat_q;
        if (accept) begin
            beat_next = ends ? 9'd0 : beat_q + 9'd1;
        end
    end

    assign boundary_next = (beat_next == 9'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_q <= '0;
        end else begin
            beat_q <= beat_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------------

    // Markers travel beside the data through every stage
    typedef struct packed {
        logic       valid;
        logic [1:0] position;
        logic       symbol_end;
        logic       last;
        logic       drop;
    } marker_t;

    localparam int Stages = 16;

    marker_t      marker [0:Stages];
    logic [127:0] beat_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker[0] <= '0;
        end else begin
            marker[0].valid      <= accept;
            marker[0].position   <= beat_q[1:0];
            marker[0].symbol_end <= accept & (beat_q[1:0] == 2'd3) & ~codeword_error;
            marker[0].last       <= accept & final_beat & llr_last;
            marker[0].drop       <= codeword_error;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_data_q <= llr_data;
        end
    end

    assign frame_error = marker[0].drop;

    for (genvar stage = 1; stage <= Stages; stage++) begin : g_marker
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                marker[stage] <= '0;
            end else begin
                marker[stage] <= marker[stage-1];
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Beat sort, stages 1 to 5
    // ------------------------------------------------------------------------------

    // Two compare-exchange levels per stage
    beat_keys_t beat_keys;
    beat_keys_t sort_next [1:4];
    beat_keys_t sort_q    [1:4];
    beat_keys_t beat_sorted_keys;
    entries_t   beat_sorted;
    entries_t   beat_sorted_q;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            beat_keys[lane] = {beat_data_q[8*lane +: 8], 4'(lane)};
        end
        sort_next[1] = sort_level(sort_level(beat_keys, 2, 1), 4, 2);
        sort_next[2] = sort_level(sort_level(sort_q[1], 4, 1), 8, 4);
        sort_next[3] = sort_level(sort_level(sort_q[2], 8, 2), 8, 1);
        sort_next[4] = sort_level(sort_level(sort_q[3], 16, 8), 16, 4);
        beat_sorted_keys = sort_level(sort_level(sort_q[4], 16, 2), 16, 1);
        for (int i = 0; i < 16; i++) begin
            beat_sorted[i] = {beat_sorted_keys[i][11:4], marker[4].position, beat_sorted_keys[i][3:0]};
        end
    end

    always_ff @(posedge clk) begin
        for (int stage = 1; stage <= 4; stage++) begin
            sort_q[stage] <= sort_next[stage];
        end
        beat_sorted_q <= beat_sorted;
    end

    // ------------------------------------------------------------------------------
    // Beat pairs, stages 6 to 10
    // ------------------------------------------------------------------------------

    // Beats 0 and 1 of a symbol are merged, then beats 2 and 3. The even beat
    // waits in kept_q for its partner.
    entries_t kept_q;
    entries_t pair_next [1:4];
    entries_t pair_part_q [1:4];
    entries_t pair_merged;
    entries_t pair_q;
    entries_t first_pair_q;

    always_ff @(posedge clk) begin
        if (marker[4].valid & ~marker[4].position[0]) begin
            kept_q <= beat_sorted;
        end
    end

    // The half cleaner has the first stage alone. Merge levels 8 and 4 in one
    // stage missed the core period by 0.36 ns at the top's third sign-off
    // run (105 endpoints), as in the symbol merge, so each has a stage.
    // Levels 2 and 1 shared the last one until release 1.1, whose worst path
    // they were (+0.067 ns); on release 2.0's first top they missed by
    // 0.39 ns at global route, so they have a stage each too.
    always_comb begin
        pair_next[1] = half_clean(kept_q, beat_sorted_q);
        pair_next[2] = merge_level(pair_part_q[1], 8);
        pair_next[3] = merge_level(pair_part_q[2], 4);
        pair_next[4] = merge_level(pair_part_q[3], 2);
        pair_merged  = merge_level(pair_part_q[4], 1);
    end

    always_ff @(posedge clk) begin
        for (int stage = 1; stage <= 4; stage++) begin
            pair_part_q[stage] <= pair_next[stage];
        end
        pair_q <= pair_merged;
        if (marker[9].valid & (marker[9].position == 2'd1)) begin
            first_pair_q <= pair_merged;
        end
    end

    // ------------------------------------------------------------------------------
    // Symbol merge and normalisation, stages 11 to 16
    // ------------------------------------------------------------------------------

    // The half cleaner has a stage of its own, as in the beat pairs. With the
    // first merge level behind it, the two 14-bit compares in series missed
    // the core period by 0.72 ns at the top's clock tree. Merge levels 8 and
    // 4 together then missed it by 0.40 ns at the top's first sign-off run
    // (32 endpoints, placed across the hub), so each has a stage of its own,
    // and levels 2 and 1 as well, as in the beat pairs.
    entries_t     symbol_next [1:5];
    entries_t     symbol_part_q [1:5];
    entries_t     symbol_sorted;
    logic [175:0] list_next;
    logic [175:0] list_q;
    logic [8:0]   difference;

    always_comb begin
        symbol_next[1] = half_clean(first_pair_q, pair_q);
        symbol_next[2] = merge_level(symbol_part_q[1], 8);
        symbol_next[3] = merge_level(symbol_part_q[2], 4);
        symbol_next[4] = merge_level(symbol_part_q[3], 2);
        symbol_next[5] = merge_level(symbol_part_q[4], 1);
    end

    always_ff @(posedge clk) begin
        for (int stage = 1; stage <= 5; stage++) begin
            symbol_part_q[stage] <= symbol_next[stage];
        end
    end

    // The smallest LLR is subtracted and the rest saturate at 31
    always_comb begin
        symbol_sorted = symbol_part_q[5];
        for (int pair = 0; pair < 16; pair++) begin
            difference = {1'b0, symbol_sorted[pair][13:6]} - {1'b0, symbol_sorted[0][13:6]};
            list_next[11*pair +: 11] = {symbol_sorted[pair][5:0],
                                        (difference > 9'd31) ? 5'd31 : difference[4:0]};
        end
    end

    always_ff @(posedge clk) begin
        list_q <= list_next;
    end

    assign list_valid = marker[Stages].symbol_end;
    assign list_last  = marker[Stages].last;
    assign list_abort = marker[Stages].drop;
    assign list_data  = list_q;

endmodule
