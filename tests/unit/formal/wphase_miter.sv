// ==============================================================================
// wphase_miter.sv : message write in phase 0, against engine_ctrl
// ==============================================================================

module wphase_miter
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
    input logic [6*K_VARS-1:0] information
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
`ifdef BAD_COPY
    `include "inst_engine_ctrl_wlate.svh"
`else
    `include "inst_engine_ctrl_wphase.svh"
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_grant_q <= 1'b0;
        end else begin
            out_grant_q <= grant_pin;
        end
    end

    // Everything but the write enable is the same
    `define SKIP_mstore_write_enable
    `include "same_outputs.svh"
    `include "same_probes.svh"
    `include "schedule.svh"

    // ==========================================================================
    // Extra writes
    // ==========================================================================

    // An extra write comes in phase 0 of a slot with a check in write-back.
    // Within the slot the original writes the same word in phase 8, from the
    // same message, which the decision unit changes only at the slot edge,
    // and no read reaches that word before. At a stop the check in write-back
    // is layer 0 check 0 of an iteration that is not run, and the next
    // decode writes that word in phase 8 of its fifth slot, reading no
    // message before. The extra write of that slot goes to the same word.
    logic            extra;
    logic            pending_slot;
    logic            pending_stop;
    logic [1:0][8:0] remembered;
    logic            remembered_layer;

    assign extra = b_mstore_write_enable && !a_mstore_write_enable;

    always_comb begin
        if (extra) begin
            assert (a_run && a_phase == 5'd0 && a_probe_stage_valid[4]);
            assert (a_mstore_write_second && a_mstore_write_word == 3'd1);
            assert (!pending_slot);
            assert (!pending_stop || a_mstore_write_address == remembered);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_slot     <= 1'b0;
            pending_stop     <= 1'b0;
            remembered       <= '0;
            remembered_layer <= 1'b0;
        end else begin
            if (extra) begin
                pending_slot     <= !a_probe_stop;
                pending_stop     <= a_probe_stop;
                remembered       <= a_mstore_write_address;
                remembered_layer <= a_mstore_write_layer;
            end else if ((pending_slot || pending_stop) && a_mstore_write_enable &&
                         a_mstore_write_address == remembered) begin
                pending_slot <= 1'b0;
                pending_stop <= 1'b0;
            end
        end
    end

    always_comb begin
        if (pending_slot || pending_stop) begin
            for (int s = 0; s < 2; s++) begin
                assert (!(a_mstore_read_enable && a_mstore_read_address[s] == remembered[s]));
            end
            if (a_mstore_write_enable && a_mstore_write_address == remembered) begin
                assert (a_mstore_write_layer == remembered_layer && a_mstore_write_second && a_mstore_write_word == 3'd1);
            end
        end
        if (pending_slot) begin
            assert (a_run && a_phase >= 5'd1 && a_phase <= 5'd8 && a_probe_stage_valid[4]);
            assert (remembered_layer == a_probe_stage_layer[4]);
            assert (remembered[0] == 9'(write_offset[1]) + 9'd242 + (remembered_layer ? 9'd5 : 9'd0) + 9'd1);
            assert (remembered[1] == 9'(write_offset[3]) + 9'd242 + (remembered_layer ? 9'd5 : 9'd0) + 9'd1);
        end
        if (pending_stop) begin
            assert (!remembered_layer && remembered[0] == 9'(242 + 11 * shift_of(0, 1) + 1) &&
                    remembered[1] == 9'(242 + 11 * shift_of(0, 3) + 1));
            if (a_run) begin
                assert (decode_slot < 6'd4 || (decode_slot == 6'd4 && a_phase <= 5'd8));
            end
        end
    end

endmodule
