// ==============================================================================
// insert_miter.sv : list insertion in phase 0, against the vnu
// ==============================================================================

module insert_miter
    import ldpc_pkg::*;
(
    input logic                clk,
    input logic                start,
    input logic                stop,
    input logic                layer,
    input logic [4:0]          index,
    input logic                no_message,
    input logic [LIST_W-1:0]   intrinsic_in,
    input logic [LIST_W-1:0]   message_in,
    input logic [5:0]          cut_sum,
    input logic [5:0]          cut_symbol
);

    // ==========================================================================
    // Slot sequence
    // ==========================================================================

    // The run and phase sequence of engine_ctrl, which the schedule
    // invariants of the other runs prove: phase counts 0 to 17 while run is
    // high, run rises and falls only in phase 0, and phase is 0 outside run
    logic [1:0] age = 2'd0;
    logic       run = 1'b0;
    logic [4:0] phase = 5'd0;
    logic       first_slot = 1'b0;

    always_ff @(posedge clk) begin
        if (age != 2'd3) age <= age + 2'd1;
        if (!run) begin
            run        <= start;
            first_slot <= start;
        end else if (phase == 5'd0 && stop) begin
            run <= 1'b0;
        end else begin
            phase <= (phase == 5'd17) ? 5'd0 : phase + 5'd1;
            if (phase == 5'd17) first_slot <= 1'b0;
        end
    end

    // ==========================================================================
    // Two variable-node units of column block 1
    // ==========================================================================

    // The sum and the multiplied symbol do not depend on the insertion
    // enable, so both copies take them from the same free inputs

    logic [LIST_W-1:0] a_u_out;
    logic [LIST_W-1:0] b_u_out;
    logic [LIST_W-1:0] a_intrinsic, b_intrinsic, a_message, b_message;
    logic [5:0]        a_new_sum, b_new_sum, a_new_symbol, b_new_symbol;
    logic [NM-1:1]     a_entry_live, b_entry_live;
    logic [6*NM-1:0]   a_entry_sum, b_entry_sum, a_entry_symbol, b_entry_symbol;
    logic [LIST_W-1:5] a_u_held, b_u_held;

    vnu_cut #(.BLOCK(1)) u_original (
        .clk (clk), .cut_sum (cut_sum), .cut_symbol (cut_symbol), .run (run), .phase (phase), .layer (layer), .index (index),
        .no_message (no_message), .intrinsic_in (intrinsic_in), .message_in (message_in), .u_out (a_u_out),
        .probe_intrinsic (a_intrinsic), .probe_message (a_message), .probe_new_sum (a_new_sum),
        .probe_new_symbol (a_new_symbol), .probe_entry_live (a_entry_live), .probe_entry_sum (a_entry_sum),
        .probe_entry_symbol (a_entry_symbol), .probe_u_held (a_u_held)
    );

`ifdef BAD_COPY
    vnu_sum_cut #(.BLOCK(1)) u_mutant (
`else
    vnu_insert_cut #(.BLOCK(1)) u_mutant (
`endif
        .clk (clk), .cut_sum (cut_sum), .cut_symbol (cut_symbol), .run (run), .phase (phase), .layer (layer), .index (index),
        .no_message (no_message), .intrinsic_in (intrinsic_in), .message_in (message_in), .u_out (b_u_out),
        .probe_intrinsic (b_intrinsic), .probe_message (b_message), .probe_new_sum (b_new_sum),
        .probe_new_symbol (b_new_symbol), .probe_entry_live (b_entry_live), .probe_entry_sum (b_entry_sum),
        .probe_entry_symbol (b_entry_symbol), .probe_u_held (b_u_held)
    );

    // Both copies start from the same state
    always_comb begin
        if (age == 2'd0) begin
            assume (a_intrinsic == b_intrinsic && a_message == b_message && a_new_sum == b_new_sum &&
                    a_new_symbol == b_new_symbol && a_entry_live == b_entry_live && a_entry_sum == b_entry_sum &&
                    a_entry_symbol == b_entry_symbol && a_u_held == b_u_held);
        end
    end

    // ==========================================================================
    // Same output
    // ==========================================================================

    // The extra insertion in phase 0 is overwritten by the first insertion in
    // phase 1, which clears every entry but entry 0. The list is taken at the
    // slot edge, so the entries must agree wherever they are live from phase 2
    // to the edge, and in phase 0 except in the first slot of a decode.
    logic settled;

    assign settled = run && (phase >= 5'd2 || (phase == 5'd0 && !first_slot));

    always_comb begin
        assert (phase <= 5'd17 && (run || phase == 5'd0) && (run || !first_slot));
        assert (a_u_out == b_u_out);
        assert (a_u_held == b_u_held && a_intrinsic == b_intrinsic && a_message == b_message);
        assert (a_new_sum == b_new_sum && a_new_symbol == b_new_symbol);
        if (settled) begin
            assert (a_entry_live == b_entry_live);
            for (int k = 0; k < NM; k++) begin
                if (k == 0 || a_entry_live[k]) begin
                    assert (a_entry_sum[6*k +: 6] == b_entry_sum[6*k +: 6]);
                    assert (a_entry_symbol[6*k +: 6] == b_entry_symbol[6*k +: 6]);
                end
            end
        end
    end

endmodule
