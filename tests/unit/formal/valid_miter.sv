// ==============================================================================
// valid_miter.sv : input valid register without reset, against ldpc_engine's
// ==============================================================================

module valid_miter
    import ldpc_pkg::*;
(
    input logic                clk,
    input logic                rst_n,
    input logic                in_valid_pin,
    input logic                in_last_pin,
    input logic                in_abort_pin,
    input logic [3:0]          in_tag_pin,
    input logic                grant_pin,
    input logic [4:0]          cfg_iter_cap_pin,
    input logic                parity_ok,
    input logic [6*K_VARS-1:0] information
);

    // Input registers of ldpc_engine, on the synchronized reset (rst_n here)
    logic       in_valid_q;
    logic       in_valid_free;
    logic       in_last;
    logic       in_abort;
    logic [3:0] in_tag;
    logic       out_grant_q;
    logic [4:0] cfg_iter_cap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q   <= 1'b0;
            in_last      <= 1'b0;
            in_abort     <= 1'b0;
            in_tag       <= 4'd0;
            out_grant_q  <= 1'b0;
            cfg_iter_cap <= 5'd0;
        end else begin
            in_valid_q   <= in_valid_pin;
            in_last      <= in_last_pin;
            in_abort     <= in_abort_pin;
            in_tag       <= in_tag_pin;
            out_grant_q  <= grant_pin;
            cfg_iter_cap <= cfg_iter_cap_pin;
        end
    end

    // The mutant: the same register with its reset lost
    always_ff @(posedge clk) begin
`ifdef BAD_COPY
        in_valid_free <= in_valid_pin || in_last_pin;
`else
        in_valid_free <= in_valid_pin;
`endif
    end

    // Power-up in reset, with the mutated register at any value. The lane
    // before the engine is reset with it, so no word arrives in reset.
    logic first = 1'b1;

    always_ff @(posedge clk) first <= 1'b0;

    always_comb begin
        if (first) assume (!rst_n);
        if (!rst_n) assume (!in_valid_pin);
    end

    logic in_valid;

    assign in_valid = in_valid_q;
    `include "inst_engine_ctrl_probe.svh"

    `include "inst_engine_ctrl_copy.svh"

    // ==========================================================================
    // Differences only in reset
    // ==========================================================================

    // While the synchronized reset is low, engine_ctrl holds every register,
    // so the lost reset shows only as an intrinsic write enable, to buffer 0
    // at address 0, which every stream after the reset writes first
    `define SKIP_istore_write_enable
    `include "same_outputs.svh"
    `include "same_probes.svh"

    always_comb begin
        if (rst_n) begin
            assert (in_valid_free == in_valid_q);
        end
        if (a_istore_write_enable != b_istore_write_enable) begin
            assert (!rst_n && !a_istore_write_buffer && a_istore_write_address == 8'd0);
        end
    end

endmodule
