// ==============================================================================
// tag_miter.sv : buffer tag set by an abort, against engine_ctrl
// ==============================================================================

module tag_miter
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

    logic out_grant_q;
    logic in_credit_q;

    `include "inst_engine_ctrl_probe.svh"
`ifdef BAD_COPY
    `include "inst_engine_ctrl_credit.svh"
`else
    `include "inst_engine_ctrl_tag.svh"
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_grant_q <= 1'b0;
            in_credit_q <= 1'b0;
        end else begin
            out_grant_q <= grant_pin;
            in_credit_q <= a_credit_next;
        end
    end

    // ==========================================================================
    // Dispatcher side
    // ==========================================================================

    // Two credits after reset, one spent by the first word of each stream and
    // one regained at each in_credit pulse. A stream ends with exactly one
    // word that carries in_last or in_abort (interface, section 4.1).
    logic [1:0] credits;
    logic       stream_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits     <= 2'd2;
            stream_open <= 1'b0;
        end else begin
            credits     <= credits - 2'(in_valid && !stream_open) + 2'(in_credit_q);
            stream_open <= in_valid ? !(in_last || in_abort) : stream_open;
        end
    end

    always_comb assume (!(in_valid && in_last && in_abort));
`ifndef FREE_CREDITS
    always_comb assume (!(in_valid && !stream_open) || credits != 2'd0);
`endif

    // ==========================================================================
    // Same behaviour
    // ==========================================================================

    `include "same_outputs.svh"
    `define SKIP_probe_buffer_tag_1
    `include "same_probes.svh"

    // The copies differ in buffer 1's tag only after an abort, until the next
    // complete stream into buffer 1 writes it again
    logic taint;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taint <= 1'b0;
        end else if (in_valid && in_abort) begin
            taint <= 1'b1;
        end else if (in_valid && in_last && a_probe_write_buffer) begin
            taint <= 1'b0;
        end
    end

    always_comb assert (taint || a_probe_buffer_tag_1 == b_probe_buffer_tag_1);
    always_comb assert (!(taint && a_probe_start && a_probe_read_buffer));

    // ==========================================================================
    // Invariants of the buffers and credits
    // ==========================================================================

    logic [1:0] full_count;

    assign full_count = 2'(a_probe_buffer_full[0]) + 2'(a_probe_buffer_full[1]);

    always_comb assert (3'(credits) + 3'(stream_open) + 3'(full_count) + 3'(a_probe_credit_pending) +
                        3'(in_credit_q) == 3'd2);
    always_comb assert (a_probe_buffer_full == 2'b11 || !a_probe_buffer_full[a_probe_write_buffer]);
    always_comb assert (a_probe_buffer_full == 2'b00 || a_probe_buffer_full[a_probe_read_buffer]);
    always_comb assert (a_probe_buffer_full == 2'b01 || a_probe_buffer_full == 2'b10 ||
                        a_probe_read_buffer == a_probe_write_buffer);
    always_comb assert (a_probe_state == 2'd0 || a_probe_buffer_full[a_probe_read_buffer]);
    always_comb assert (!taint || !a_probe_buffer_full[1] || (a_probe_read_buffer && a_probe_state != 2'd0));

endmodule
