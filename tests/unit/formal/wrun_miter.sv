// ==============================================================================
// wrun_miter.sv : message write without run and stage 4, against engine_ctrl
// ==============================================================================

module wrun_miter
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
    `include "inst_engine_ctrl_wrun.svh"
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_grant_q <= 1'b0;
        end else begin
            out_grant_q <= grant_pin;
        end
    end

    `define SKIP_mstore_write_enable
    `include "same_outputs.svh"
    `include "same_probes.svh"
    `include "schedule.svh"

    // ==========================================================================
    // Extra writes
    // ==========================================================================

    // Extra writes come only in the first four slots of a decode, before any
    // check has reached write-back. They carry layer 0, so they land on the
    // layer 0 halves of the message words. One word (address, SRAM) is
    // followed: once an extra write has hit it, no read of its layer 0 half
    // may come before the original writes it again, which its layer 0 check
    // does in the same iteration, 8 or more slots before the reader of that
    // message (specification, section 2.3).
    // Registers with no reset and no next value, so the solver picks them once
    logic [8:0] address;
    logic       sram;

    always_ff @(posedge clk) begin
        address <= address;
        sram    <= sram;
    end

    logic       extra;
    logic       dirty;
    logic [8:0] local_word;
    logic [1:0] block;
    logic [4:0] position;
    logic [3:0] word;
    logic [4:0] writer;
    logic [4:0] reader;
    logic [4:0] write_phase;

    assign extra = b_mstore_write_enable && !a_mstore_write_enable;

    always_comb begin
        local_word  = (address >= 9'd242) ? address - 9'd242 : address;
        block       = {sram, address >= 9'd242};
        position    = 5'(local_word / 9'd11);
        word        = 4'(local_word % 9'd11);
        writer      = 5'((6'(position) + 6'd22 - 6'(shift_of(0, int'(block)))) % 6'd22);
        reader      = 5'((6'(position) + 6'd22 - 6'(shift_of(1, int'(block)))) % 6'd22);
        write_phase = 5'd1 + 5'(word) + (block[0] ? 5'd6 : 5'd0);
    end

    always_comb begin
        if (extra) begin
            assert (a_run && a_probe_stage_valid != 5'b11111 && !a_mstore_write_layer);
        end
        assume (address < 9'd484 && local_word < 9'd242);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty <= 1'b0;
        end else if (extra && b_mstore_write_address[sram] == address) begin
            dirty <= 1'b1;
        end else if (a_mstore_write_enable && a_mstore_write_address[sram] == address && !a_mstore_write_layer) begin
            dirty <= 1'b0;
        end
    end

    always_comb begin
        if (dirty) begin
            assert (word <= 4'd5);
            assert (!(a_mstore_read_enable && a_mstore_read_address[sram] == address && !a_mstore_read_layer));
            assert (a_run && decode_slot <= 6'(writer) + 6'd4);
            if (decode_slot == 6'(writer) + 6'd4) begin
                assert (a_phase <= write_phase);
            end
        end
    end

endmodule
