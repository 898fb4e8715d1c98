// ==============================================================================
// vnu.sv : variable-node update with multiply by H
// ==============================================================================

module vnu
    import ldpc_pkg::*;
#(
    parameter int BLOCK = 0,
    parameter int M     = NM
) (
    input  logic                   clk,
    input  logic                   run,
    input  logic [4:0]             phase,
    input  logic                   layer,
    input  logic [4:0]             index,
    input  logic                   no_message,
    input  logic [INTRINSIC_W-1:0] intrinsic_in,
    input  logic [LIST_W-1:0]      message_in,
    output logic [LIST_W-1:0]      u_out
);

    // The 16 intrinsic pairs do not fit one a cycle in a slot of M + 2
    // cycles, so two are summed and inserted in each cycle

    localparam int STEPS = INTRINSIC_PAIRS / 2;

    logic advance;
    logic summing;
    logic inserting;
    logic insert_first;

    assign advance      = run && (phase == 5'(SLOT_CYCLES - 1));
    assign summing      = run && (phase < 5'(STEPS));
    assign inserting    = run && (phase >= 5'd1) && (phase <= 5'(STEPS));
    assign insert_first = (phase == 5'd1);

    // ==========================================================================
    // Slot inputs
    // ==========================================================================

    logic [INTRINSIC_W-1:0] intrinsic;
    logic [LIST_W-1:0]      message;

    always_ff @(posedge clk) begin
        if (advance) begin
            intrinsic <= intrinsic_in;
            message   <= message_in;
        end else if (run) begin
            intrinsic <= {INVALID_PAIR, INVALID_PAIR, intrinsic[INTRINSIC_W-1:2*PAIR_W]};
        end
    end

    // ==========================================================================
    // Lookup and sum
    // ==========================================================================

    logic [5:0] coefficient;

    assign coefficient = coeff_of(int'(layer), int'(index), BLOCK);

    // Pair 2k is candidate 0 and pair 2k + 1 candidate 1 of a step
    logic [1:0][5:0] head_symbol;
    logic [1:0][4:0] head_llr;
    logic [1:0][4:0] other_llr;
    logic [1:0][5:0] sum;
    logic [1:0][5:0] new_sum;
    logic [1:0][5:0] new_symbol;

    for (genvar c = 0; c < 2; c++) begin : g_candidate
        assign head_llr[c]    = intrinsic[PAIR_W*c +: 5];
        assign head_symbol[c] = intrinsic[PAIR_W*c+5 +: 6];
        assign other_llr[c]   = no_message ? 5'd0 : list_lookup(message, head_symbol[c], M);
        assign sum[c]         = {1'b0, head_llr[c]} + {1'b0, other_llr[c]};

        // Symbols are multiplied by H before insertion
        always_ff @(posedge clk) begin
            if (summing) begin
                new_sum[c]    <= sum[c];
                new_symbol[c] <= gf_mul(head_symbol[c], coefficient);
            end
        end
    end

    // ==========================================================================
    // Stable insertion of two
    // ==========================================================================

    // Candidate 0 goes first on equal sums, since its pair comes first
    logic       first_low;
    logic [5:0] low_sum;
    logic [5:0] low_symbol;
    logic [5:0] high_sum;
    logic [5:0] high_symbol;

    assign first_low   = (new_sum[0] <= new_sum[1]);
    assign low_sum     = first_low ? new_sum[0]    : new_sum[1];
    assign low_symbol  = first_low ? new_symbol[0] : new_symbol[1];
    assign high_sum    = first_low ? new_sum[1]    : new_sum[0];
    assign high_symbol = first_low ? new_symbol[1] : new_symbol[0];

    logic [5:0]   entry_sum [M];
    logic [5:0]   entry_symbol [M];
    logic [M-1:1] entry_live;
    logic [M-1:0] live;
    logic [M-1:0] low_ahead;
    logic [M-1:0] high_ahead;

    // The first insertion of every list writes entry 0, so entry 0 is live
    // from then on and needs no register. As a register set only to 1 and
    // never reset, synthesis removed it as a constant, and the sign-off rtl
    // check then found registers' next states apart from the RTL.
    assign live = {entry_live, 1'b1};

    // A new sum goes after every equal one, to keep intrinsic order on ties
    always_comb begin
        for (int k = 0; k < M; k++) begin
            low_ahead[k]  = insert_first || !live[k] || (low_sum < entry_sum[k]);
            high_ahead[k] = insert_first || !live[k] || (high_sum < entry_sum[k]);
        end
    end

    // Entry k takes its own value, the low candidate, the entry above it, the
    // high candidate or the entry two above it
    always_ff @(posedge clk) begin
        if (inserting) begin
            if (low_ahead[0]) begin
                entry_sum[0]    <= low_sum;
                entry_symbol[0] <= low_symbol;
            end
            for (int k = 1; k < M; k++) begin
                if (!low_ahead[k]) begin
                    entry_live[k] <= live[k];
                end else if (!low_ahead[k-1]) begin
                    entry_sum[k]    <= low_sum;
                    entry_symbol[k] <= low_symbol;
                    entry_live[k]   <= 1'b1;
                end else if (!high_ahead[k-1]) begin
                    entry_sum[k]    <= entry_sum[k-1];
                    entry_symbol[k] <= entry_symbol[k-1];
                    entry_live[k]   <= live[k-1] && !insert_first;
                end else if (k == 1 || !high_ahead[k-2]) begin
                    entry_sum[k]    <= high_sum;
                    entry_symbol[k] <= high_symbol;
                    entry_live[k]   <= 1'b1;
                end else begin
                    entry_sum[k]    <= entry_sum[k-2];
                    entry_symbol[k] <= entry_symbol[k-2];
                    entry_live[k]   <= live[k-2] && !insert_first;
                end
            end
        end
    end

    // ==========================================================================
    // Normalise and saturate
    // ==========================================================================

    logic [LIST_W-1:0] u_next;
    logic [5:0]        difference;

    always_comb begin
        u_next = '0;
        for (int k = 0; k < PAIRS; k++) begin
            u_next[PAIR_W*k +: PAIR_W] = INVALID_PAIR;
        end
        for (int k = 0; k < M; k++) begin
            difference = entry_sum[k] - entry_sum[0];
            if (live[k] && difference < 6'd31) begin
                u_next[PAIR_W*k +: PAIR_W] = {entry_symbol[k], difference[4:0]};
            end
        end
    end

    // Entry 0's LLR is the one subtracted, so the first pair's LLR is always
    // 0 and only its symbol is held (synthesis removed those five register
    // bits as constants too)
    logic [LIST_W-1:5] u_held;

    always_ff @(posedge clk) begin
        if (advance) begin
            u_held <= u_next[LIST_W-1:5];
        end
    end

    assign u_out = {u_held, 5'd0};

endmodule
