// ==============================================================================
// ldpc_engine.sv : GF(64) layered decoder engine partition
// ==============================================================================

module ldpc_engine
    import ldpc_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_abort,
    input  logic [3:0]  in_tag,
    input  logic [63:0] in_data,
    output logic        in_credit,

    output logic        out_req,
    input  logic        out_grant,
    output logic        out_valid,
    output logic        out_last,
    output logic [3:0]  out_tag,
    output logic [63:0] out_data,
    output logic [4:0]  out_iter,
    output logic        out_pass,

    input  logic [4:0]  cfg_iter_cap,
    output logic        stat_busy,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    // Chains are stitched at scan insertion
    assign scan_out = 2'b00;

    logic rst_sync_n;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // ==========================================================================
    // Input registers
    // ==========================================================================

    logic        in_valid_q;
    logic        in_last_q;
    logic        in_abort_q;
    logic [3:0]  in_tag_q;
    logic [63:0] in_data_q;
    logic        out_grant_q;
    logic [4:0]  cfg_iter_cap_q;

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            in_valid_q     <= 1'b0;
            in_last_q      <= 1'b0;
            in_abort_q     <= 1'b0;
            in_tag_q       <= 4'd0;
            out_grant_q    <= 1'b0;
            cfg_iter_cap_q <= 5'd0;
        end else begin
            in_valid_q     <= in_valid;
            in_last_q      <= in_last;
            in_abort_q     <= in_abort;
            in_tag_q       <= in_tag;
            out_grant_q    <= out_grant;
            cfg_iter_cap_q <= cfg_iter_cap;
        end
    end

    always_ff @(posedge clk) begin
        in_data_q <= in_data;
    end

    // ==========================================================================
    // Control
    // ==========================================================================

    logic                istore_write_enable;
    logic                istore_write_buffer;
    logic [7:0]          istore_write_address;
    logic                istore_read_enable;
    logic                istore_read_buffer;
    logic [7:0]          istore_read_address;
    logic [1:0]          istore_read_block;
    logic                istore_read_last;
    logic [1:0]          istore_read_offset;
    logic                istore_read_shared;
    logic                mstore_read_enable;
    logic [1:0][8:0]     mstore_read_address;
    logic                mstore_capture_first;
    logic                mstore_write_enable;
    logic [1:0][8:0]     mstore_write_address;
    logic                mstore_write_second;
    logic [2:0]          mstore_write_word;
    logic                run;
    logic [4:0]          phase;
    logic                vnu_layer;
    logic [4:0]          vnu_index;
    logic                vnu_no_message;
    logic                decision_layer;
    logic [4:0]          decision_index;
    logic                decision_write;
    logic                decision_write_layer;
    logic                decision_write_first;
    logic                parity_ok;
    logic [6*K_VARS-1:0] information;

    logic                credit_next;
    logic                out_req_next;
    logic                out_valid_next;
    logic                out_last_next;
    logic [3:0]          out_tag_next;
    logic [63:0]         out_data_next;
    logic [4:0]          out_iter_next;
    logic                out_pass_next;
    logic                busy_next;

    engine_ctrl u_ctrl (
        .clk                   (clk),
        .rst_n                 (rst_sync_n),
        .test_mode             (test_mode),
        .in_valid              (in_valid_q),
        .in_last               (in_last_q),
        .in_abort              (in_abort_q),
        .in_tag                (in_tag_q),
        .out_grant             (out_grant_q),
        .cfg_iter_cap          (cfg_iter_cap_q),
        .istore_write_enable   (istore_write_enable),
        .istore_write_buffer   (istore_write_buffer),
        .istore_write_address  (istore_write_address),
        .istore_read_enable    (istore_read_enable),
        .istore_read_buffer    (istore_read_buffer),
        .istore_read_address   (istore_read_address),
        .istore_read_block     (istore_read_block),
        .istore_read_last      (istore_read_last),
        .istore_read_offset    (istore_read_offset),
        .istore_read_shared    (istore_read_shared),
        .mstore_read_enable    (mstore_read_enable),
        .mstore_read_address   (mstore_read_address),
        .mstore_capture_first  (mstore_capture_first),
        .mstore_write_enable   (mstore_write_enable),
        .mstore_write_address  (mstore_write_address),
        .mstore_write_second   (mstore_write_second),
        .mstore_write_word     (mstore_write_word),
        .run                   (run),
        .phase                 (phase),
        .vnu_layer             (vnu_layer),
        .vnu_index             (vnu_index),
        .vnu_no_message        (vnu_no_message),
        .decision_layer        (decision_layer),
        .decision_index        (decision_index),
        .decision_write        (decision_write),
        .decision_write_layer  (decision_write_layer),
        .decision_write_first  (decision_write_first),
        .parity_ok             (parity_ok),
        .information           (information),
        .credit_next           (credit_next),
        .out_req_next          (out_req_next),
        .out_valid_next        (out_valid_next),
        .out_last_next         (out_last_next),
        .out_tag_next          (out_tag_next),
        .out_data_next         (out_data_next),
        .out_iter_next         (out_iter_next),
        .out_pass_next         (out_pass_next),
        .busy_next             (busy_next)
    );

    // ==========================================================================
    // Stores
    // ==========================================================================

    logic [3:0][INTRINSIC_W-1:0] intrinsic;
    logic [3:0][LIST_W-1:0] message;
    logic [3:0][LIST_W-1:0] outgoing;

    istore u_istore (
        .clk           (clk),
        .write_enable  (istore_write_enable),
        .write_buffer  (istore_write_buffer),
        .write_address (istore_write_address),
        .write_data    (in_data_q),
        .read_enable   (istore_read_enable),
        .read_buffer   (istore_read_buffer),
        .read_address  (istore_read_address),
        .read_block    (istore_read_block),
        .read_last     (istore_read_last),
        .read_offset   (istore_read_offset),
        .read_shared   (istore_read_shared),
        .intrinsic     (intrinsic)
    );

    mstore u_mstore (
        .clk            (clk),
        .read_enable    (mstore_read_enable),
        .read_address   (mstore_read_address),
        .capture_first  (mstore_capture_first),
        .message        (message),
        .write_enable   (mstore_write_enable),
        .write_address  (mstore_write_address),
        .write_second   (mstore_write_second),
        .write_word     (mstore_write_word),
        .result         (outgoing)
    );

    // ==========================================================================
    // Datapath
    // ==========================================================================

    logic [4*LIST_W-1:0] u_list;
    logic [4*LIST_W-1:0] u_hold;
    logic [4*LIST_W-1:0] o_result;
    logic [3:0][5:0]     decided;
    logic [3:0][5:0]     check_decided;
    logic [3:0][5:0]     o_factor;

    for (genvar j = 0; j < 4; j++) begin : g_edge
        vnu #(.BLOCK(j)) u_vnu (
            .clk          (clk),
            .run          (run),
            .phase        (phase),
            .layer        (vnu_layer),
            .index        (vnu_index),
            .no_message   (vnu_no_message),
            .intrinsic_in (intrinsic[j]),
            .message_in   (message[j]),
            .u_out        (u_list[j*LIST_W +: LIST_W])
        );

        assign o_factor[j] = coeff_inverse_of(int'(decision_layer), int'(decision_index), j);

        decision #(.BLOCK(j)) u_decision (
            .clk          (clk),
            .run          (run),
            .phase        (phase),
            .layer_in     (decision_layer),
            .index_in     (decision_index),
            .u_in         (u_hold[j*LIST_W +: LIST_W]),
            .o_in         (o_result[j*LIST_W +: LIST_W]),
            .message      (outgoing[j]),
            .symbol       (decided[j]),
            .check_symbol (check_decided[j])
        );
    end

    cnu u_cnu (
        .clk      (clk),
        .run      (run),
        .phase    (phase),
        .u_in     (u_list),
        .o_factor (o_factor),
        .u_hold   (u_hold),
        .o_result (o_result)
    );

    syndrome u_syndrome (
        .clk          (clk),
        .write_enable (decision_write),
        .write_layer  (decision_write_layer),
        .write_first  (decision_write_first),
        .symbol       (decided),
        .check_symbol (check_decided),
        .information  (information),
        .parity_ok    (parity_ok)
    );

    // ==========================================================================
    // Output registers
    // ==========================================================================

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            in_credit <= 1'b0;
            out_req   <= 1'b0;
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            out_tag   <= 4'd0;
            out_data  <= 64'd0;
            out_iter  <= 5'd0;
            out_pass  <= 1'b0;
            stat_busy <= 1'b0;
        end else begin
            in_credit <= credit_next;
            out_req   <= out_req_next;
            out_valid <= out_valid_next;
            out_last  <= out_last_next;
            out_tag   <= out_tag_next;
            out_data  <= out_data_next;
            out_iter  <= out_iter_next;
            out_pass  <= out_pass_next;
            stat_busy <= busy_next;
        end
    end

endmodule
