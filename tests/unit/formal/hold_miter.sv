// ==============================================================================
// hold_miter.sv : candidate registers clocked outside run, against the ecn
// ==============================================================================

module hold_miter
    import ldpc_pkg::*;
(
    input logic                clk,
    input logic                in_valid,
    input logic                in_last,
    input logic                in_abort,
    input logic [3:0]          in_tag,
    input logic                grant_pin,
    input logic [4:0]          cfg_iter_cap,
    input logic                parity_ok,
    input logic [6*K_VARS-1:0] information,
    input logic [LIST_W-1:0]   first,
    input logic [LIST_W-1:0]   second,
    input logic [5:0]          factor,
    input logic [LIST_W-1:0]   v2c_in,
    input logic [5:0]          cut_key,
    input logic [5:0]          cut_symbol,
    input logic [3:0]          cut_winner,
    input logic [5:0]          cut_head_symbol,
    input logic [5:0]          cut_total
);

    // Reset in the first cycle only
    logic [1:0] age = 2'd0;
    logic       rst_n;

    always_ff @(posedge clk) begin
        if (age != 2'd3) age <= age + 2'd1;
    end

    assign rst_n = (age != 2'd0);

    logic out_grant_q;

    `include "inst_engine_ctrl_probe.svh"

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_grant_q <= 1'b0;
        end else begin
            out_grant_q <= grant_pin;
        end
    end

    `include "schedule.svh"

    // ==========================================================================
    // Output node 3 of the cnu and the decision unit of column block 3
    // ==========================================================================

    // The stream heads and the compare-select of the ecn, and the sum and the
    // divided symbol of the decision unit, do not depend on the candidate
    // registers, so both copies take them from the same free inputs. The
    // list into the decision unit comes from the vnu, whose first pair always
    // has LLR 0.
    always_comb assume (v2c_in[4:0] == 5'd0);

    logic [LIST_W-1:0]  a_result, b_result;
    logic [4*PAIRS-1:0] a_position, b_position;
    logic [4:0]         a_candidate_llr, b_candidate_llr;
    logic [5:0]         a_candidate_symbol, b_candidate_symbol;
    logic               a_candidate_ok, b_candidate_ok;
    logic [11*PAIRS-1:0] a_entry, b_entry;
    logic [PAIRS-1:0]   a_filled, b_filled;

    ecn_cut #(.SCALE(1'b1)) u_original (
        .clk (clk), .cut_key (cut_key), .cut_symbol (cut_symbol), .cut_winner (cut_winner), .run (a_run), .phase (a_phase), .first (first), .second (second), .factor (factor),
        .result (a_result), .probe_position (a_position), .probe_candidate_llr (a_candidate_llr),
        .probe_candidate_symbol (a_candidate_symbol), .probe_candidate_ok (a_candidate_ok),
        .probe_entry (a_entry), .probe_filled (a_filled)
    );

`ifdef BAD_COPY
    ecn_step_cut #(.SCALE(1'b1)) u_mutant (
`else
    ecn_hold_cut #(.SCALE(1'b1)) u_mutant (
`endif
        .clk (clk), .cut_key (cut_key), .cut_symbol (cut_symbol), .cut_winner (cut_winner), .run (a_run), .phase (a_phase), .first (first), .second (second), .factor (factor),
        .result (b_result), .probe_position (b_position), .probe_candidate_llr (b_candidate_llr),
        .probe_candidate_symbol (b_candidate_symbol), .probe_candidate_ok (b_candidate_ok),
        .probe_entry (b_entry), .probe_filled (b_filled)
    );

    logic [LIST_W-1:0] a_outgoing, b_outgoing, a_v2c, b_v2c;
    logic [5:0]        a_symbol, b_symbol, a_check_symbol, b_check_symbol, a_best, b_best;
    logic              a_layer, b_layer, a_best_found, b_best_found;
    logic [4:0]        a_index, b_index;

    decision_cut #(.BLOCK(3)) u_decision_original (
        .clk (clk), .cut_head_symbol (cut_head_symbol), .cut_total (cut_total), .run (a_run), .phase (a_phase), .layer_in (a_decision_layer), .index_in (a_decision_index),
        .u_in (v2c_in), .o_in (a_result), .message (a_outgoing), .symbol (a_symbol), .check_symbol (a_check_symbol),
        .probe_v2c (a_v2c), .probe_layer (a_layer), .probe_index (a_index), .probe_best (a_best),
        .probe_best_found (a_best_found)
    );

    decision_cut #(.BLOCK(3)) u_decision_mutant (
        .clk (clk), .cut_head_symbol (cut_head_symbol), .cut_total (cut_total), .run (a_run), .phase (a_phase), .layer_in (a_decision_layer), .index_in (a_decision_index),
        .u_in (v2c_in), .o_in (b_result), .message (b_outgoing), .symbol (b_symbol), .check_symbol (b_check_symbol),
        .probe_v2c (b_v2c), .probe_layer (b_layer), .probe_index (b_index), .probe_best (b_best),
        .probe_best_found (b_best_found)
    );

    // Both copies start from the same state
    always_comb begin
        if (age == 2'd0) begin
            assume (a_position == b_position && a_candidate_llr == b_candidate_llr &&
                    a_candidate_symbol == b_candidate_symbol && a_candidate_ok == b_candidate_ok &&
                    a_entry == b_entry && a_filled == b_filled);
            assume (a_outgoing == b_outgoing && a_symbol == b_symbol && a_check_symbol == b_check_symbol &&
                    a_v2c == b_v2c && a_layer == b_layer && a_index == b_index && a_best == b_best &&
                    a_best_found == b_best_found);
        end
    end

    // ==========================================================================
    // Same message writes and decisions
    // ==========================================================================

    // After a decode starts, the original may append a stale candidate in
    // phase 0. That slot's list reaches the decision unit at its edge and is
    // used in the next slot, where no check is yet in write-back, so neither
    // the message store nor the syndrome takes it.
    logic first_slot;
    logic second_slot;

    assign first_slot  = a_run && a_probe_stage_valid == 5'b00001;
    assign second_slot = a_run && (a_probe_stage_valid == 5'b00011 ||
                                   (a_probe_stage_valid == 5'b00111 && a_phase == 5'd0));

    always_comb begin
        if (a_mstore_write_enable && a_mstore_write_second) begin
            assert (a_outgoing == b_outgoing);
        end
        if (a_decision_write) begin
            assert (a_symbol == b_symbol && a_check_symbol == b_check_symbol);
        end

        assert (a_position == b_position);
        if (!first_slot) begin
            assert (a_filled == b_filled);
            for (int k = 1; k < PAIRS; k++) begin
                if (a_filled[k]) begin
                    assert (a_entry[11*k +: 11] == b_entry[11*k +: 11]);
                end
            end
        end
        if (a_run && !(first_slot && a_phase == 5'd0)) begin
            assert (a_candidate_ok == b_candidate_ok && a_candidate_llr == b_candidate_llr &&
                    a_candidate_symbol == b_candidate_symbol);
        end
        assert (a_v2c == b_v2c && a_layer == b_layer && a_index == b_index);
        if (!second_slot) begin
            assert (a_outgoing == b_outgoing && a_symbol == b_symbol && a_check_symbol == b_check_symbol);
            assert (a_best == b_best && a_best_found == b_best_found);
        end
    end

endmodule
