// ==============================================================================
// ecn.sv : elementary check node, sorted merge
// ==============================================================================

module ecn
    import ldpc_pkg::*;
#(
    parameter int M     = NM,
    parameter bit SCALE = 1'b0
) (
    input  logic              clk,
    input  logic              run,
    input  logic [4:0]        phase,
    input  logic [LIST_W-1:0] first,
    input  logic [LIST_W-1:0] second,
    input  logic [5:0]        factor,
    output logic [LIST_W-1:0] result
);

    // Step 0 always takes (0, 0) at LLR 0 because both inputs are normalised,
    // so pair 0 is formed directly and the remaining M + 1 steps run in
    // phases 0 to M. The last candidate is appended in phase M + 1, and
    // result already includes that append, for the consumer to sample there.
    // With SCALE set, every symbol of the output is multiplied by factor as it
    // is taken, and the repeat filter compares in that domain.

    localparam logic [PAIRS-1:0] LIVE_MASK = PAIRS'((1 << M) - 1);

    logic [PAIRS-1:0] position [4];
    logic [4:0]       head_llr [4];
    logic [5:0]       head_symbol [4];
    logic [5:0]       head_key [4];
    logic [3:0]       winner;

    logic [4:0]       candidate_llr;
    logic [5:0]       candidate_symbol;
    logic             candidate_ok;

    logic [10:0]      entry [PAIRS];
    logic [PAIRS-1:0] filled;
    logic [PAIRS-1:0] filled_next;
    logic [10:0]      entry_next [PAIRS];
    logic             repeat_symbol;
    logic             append;
    logic [5:0]       first_symbol;

    logic             stepping;
    logic             closing;

    assign stepping = run && (phase <= 5'(M));
    assign closing  = run && (phase == 5'(M + 1));

    // ==========================================================================
    // Stream heads
    // ==========================================================================

    logic [10:0] second_row0;
    logic [10:0] first_column0;
    logic [10:0] second_row1;
    logic [10:0] first_column1;

    always_comb begin
        second_row0   = '0;
        first_column0 = '0;
        second_row1   = '0;
        first_column1 = '0;
        for (int k = 0; k < PAIRS; k++) begin
            second_row0   = second_row0   | ({11{position[0][k]}} & second[PAIR_W*k +: PAIR_W]);
            first_column0 = first_column0 | ({11{position[1][k]}} & first[PAIR_W*k +: PAIR_W]);
            second_row1   = second_row1   | ({11{position[2][k]}} & second[PAIR_W*k +: PAIR_W]);
            first_column1 = first_column1 | ({11{position[3][k]}} & first[PAIR_W*k +: PAIR_W]);
        end
    end

    function automatic logic [4:0] sat_add(input logic [4:0] a, input logic [4:0] b);
        logic [5:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[5] ? 5'd31 : sum[4:0];
    endfunction

    always_comb begin
        head_llr[0]    = sat_add(pair_llr(first, 0), second_row0[4:0]);
        head_symbol[0] = pair_symbol(first, 0) ^ second_row0[10:5];
        head_llr[1]    = sat_add(first_column0[4:0], pair_llr(second, 0));
        head_symbol[1] = first_column0[10:5] ^ pair_symbol(second, 0);
        head_llr[2]    = sat_add(pair_llr(first, 1), second_row1[4:0]);
        head_symbol[2] = pair_symbol(first, 1) ^ second_row1[10:5];
        head_llr[3]    = sat_add(first_column1[4:0], pair_llr(second, 1));
        head_symbol[3] = first_column1[10:5] ^ pair_symbol(second, 1);
        for (int s = 0; s < 4; s++) begin
            head_key[s] = {~|(position[s] & LIVE_MASK), head_llr[s]};
        end
    end

    // ==========================================================================
    // Compare-select
    // ==========================================================================

    // Lowest stream wins a tie
    always_comb begin
        winner[0] = (head_key[0] <= head_key[1]) && (head_key[0] <= head_key[2]) && (head_key[0] <= head_key[3]);
        winner[1] = (head_key[1] <  head_key[0]) && (head_key[1] <= head_key[2]) && (head_key[1] <= head_key[3]);
        winner[2] = (head_key[2] <  head_key[0]) && (head_key[2] <  head_key[1]) && (head_key[2] <= head_key[3]);
        winner[3] = (head_key[3] <  head_key[0]) && (head_key[3] <  head_key[1]) && (head_key[3] <  head_key[2]);
    end

    logic [5:0] winner_key;
    logic [5:0] winner_symbol;
    logic [5:0] taken_symbol;

    always_comb begin
        winner_key    = '0;
        winner_symbol = '0;
        for (int s = 0; s < 4; s++) begin
            winner_key    = winner_key    | ({6{winner[s]}} & head_key[s]);
            winner_symbol = winner_symbol | ({6{winner[s]}} & head_symbol[s]);
        end
    end

    assign taken_symbol = SCALE ? gf_mul(winner_symbol, factor) : winner_symbol;

    always_ff @(posedge clk) begin
        if (closing) begin
            position[0] <= PAIRS'(2);
            position[1] <= PAIRS'(2);
            position[2] <= PAIRS'(2);
            position[3] <= PAIRS'(4);
        end else if (stepping) begin
            for (int s = 0; s < 4; s++) begin
                if (winner[s]) begin
                    position[s] <= {position[s][PAIRS-2:0], 1'b0};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run) begin
            candidate_ok     <= stepping && (winner_key != 6'd31) && !winner_key[5];
            candidate_llr    <= winner_key[4:0];
            candidate_symbol <= taken_symbol;
        end
    end

    // ==========================================================================
    // Repeat filter and append
    // ==========================================================================

    logic [5:0] origin_symbol;

    assign origin_symbol = pair_symbol(first, 0) ^ pair_symbol(second, 0);
    assign first_symbol  = SCALE ? gf_mul(origin_symbol, factor) : origin_symbol;

    always_comb begin
        repeat_symbol = (candidate_symbol == first_symbol);
        for (int k = 1; k < M; k++) begin
            repeat_symbol = repeat_symbol || (filled[k] && (entry[k][10:5] == candidate_symbol));
        end
    end

    assign append = candidate_ok && !repeat_symbol && !filled[M-1];

    always_comb begin
        filled_next   = filled;
        filled_next[0] = 1'b1;
        for (int k = 0; k < PAIRS; k++) begin
            entry_next[k] = entry[k];
        end
        for (int k = 1; k < M; k++) begin
            if (append && (k == 1 || filled[k-1]) && !filled[k]) begin
                filled_next[k] = 1'b1;
                entry_next[k]  = {candidate_symbol, candidate_llr};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run) begin
            for (int k = 1; k < M; k++) begin
                entry[k] <= entry_next[k];
            end
            filled <= closing ? PAIRS'(1) : filled_next;
        end
    end

    // ==========================================================================
    // Result
    // ==========================================================================

    always_comb begin
        result = '0;
        result[10:0] = {first_symbol, 5'd0};
        for (int k = 1; k < PAIRS; k++) begin
            result[PAIR_W*k +: PAIR_W] = (k < M && filled_next[k]) ? entry_next[k] : INVALID_PAIR;
        end
    end

endmodule
