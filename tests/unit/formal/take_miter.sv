// ==============================================================================
// take_miter.sv : burst start without the sending term, against engine_ctrl
// ==============================================================================

module take_miter
    import ldpc_pkg::*;
(
    input logic                clk,
    input logic                rst_pin,
    input logic                in_valid,
    input logic                in_last,
    input logic                in_abort,
    input logic [3:0]          in_tag,
    input logic                grant_pin,
    input logic [4:0]          cfg_iter_cap,
    input logic                parity_ok,
    input logic [6*K_VARS-1:0] information
);

    // Reset in the first cycle, then from the pin at any time
    logic [1:0] age = 2'd0;
    logic       rst_n;

    always_ff @(posedge clk) begin
        if (age != 2'd3) age <= age + 2'd1;
    end

    assign rst_n = (age != 2'd0) && rst_pin;

    // Engine boundary registers, as in ldpc_engine
    logic out_grant_q;
    logic out_req_q;
    logic out_last_q;

    `include "inst_engine_ctrl_probe.svh"
`ifdef BAD_COPY
    `include "inst_engine_ctrl_credit.svh"
`else
    `include "inst_engine_ctrl_take.svh"
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_grant_q <= 1'b0;
            out_req_q   <= 1'b0;
            out_last_q  <= 1'b0;
        end else begin
            out_grant_q <= grant_pin;
            out_req_q   <= a_out_req_next;
            out_last_q  <= a_out_last_next;
        end
    end

    // ==========================================================================
    // Reorder buffer side
    // ==========================================================================

    // A grant goes only to an engine whose out_req is high, and the next one
    // only after the last word of the burst (interface, section 4.3, and
    // specification, section 9.1, rule 7). The lanes only delay both, which
    // this allows for.
    logic outstanding;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 1'b0;
        end else if (grant_pin) begin
            outstanding <= 1'b1;
        end else if (out_last_q) begin
            outstanding <= 1'b0;
        end
    end

`ifndef FREE_GRANT
    always_comb assume (!grant_pin || (out_req_q && !outstanding));
`endif

    // ==========================================================================
    // Same behaviour
    // ==========================================================================

    `include "same_outputs.svh"
    `include "same_probes.svh"

endmodule
