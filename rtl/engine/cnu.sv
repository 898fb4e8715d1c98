// ==============================================================================
// cnu.sv : check-node unit, six elementary check nodes
// ==============================================================================

module cnu
    import ldpc_pkg::*;
#(
    parameter int M = NM
) (
    input  logic                clk,
    input  logic                run,
    input  logic [4:0]          phase,
    input  logic [4*LIST_W-1:0] u_in,
    input  logic [3:0][5:0]     o_factor,
    output logic [4*LIST_W-1:0] u_hold,
    output logic [4*LIST_W-1:0] o_result
);

    logic advance;

    assign advance = run && (phase == 5'(SLOT_CYCLES - 1));

    // ==========================================================================
    // Forward and backward
    // ==========================================================================

    logic [LIST_W-1:0] forward_result;
    logic [LIST_W-1:0] backward_result;
    logic [LIST_W-1:0] forward;
    logic [LIST_W-1:0] backward;

    ecn #(.M(M)) u_forward (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (u_in[0*LIST_W +: LIST_W]),
        .second (u_in[1*LIST_W +: LIST_W]),
        .factor (6'd1),
        .result (forward_result)
    );

    ecn #(.M(M)) u_backward (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (u_in[2*LIST_W +: LIST_W]),
        .second (u_in[3*LIST_W +: LIST_W]),
        .factor (6'd1),
        .result (backward_result)
    );

    always_ff @(posedge clk) begin
        if (advance) begin
            forward  <= forward_result;
            backward <= backward_result;
            u_hold   <= u_in;
        end
    end

    // ==========================================================================
    // Outputs
    // ==========================================================================

    // Each output is divided by its edge's H as it is formed

    ecn #(.M(M), .SCALE(1'b1)) u_output0 (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (u_hold[1*LIST_W +: LIST_W]),
        .second (backward),
        .factor (o_factor[0]),
        .result (o_result[0*LIST_W +: LIST_W])
    );

    ecn #(.M(M), .SCALE(1'b1)) u_output1 (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (u_hold[0*LIST_W +: LIST_W]),
        .second (backward),
        .factor (o_factor[1]),
        .result (o_result[1*LIST_W +: LIST_W])
    );

    ecn #(.M(M), .SCALE(1'b1)) u_output2 (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (forward),
        .second (u_hold[3*LIST_W +: LIST_W]),
        .factor (o_factor[2]),
        .result (o_result[2*LIST_W +: LIST_W])
    );

    ecn #(.M(M), .SCALE(1'b1)) u_output3 (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (forward),
        .second (u_hold[2*LIST_W +: LIST_W]),
        .factor (o_factor[3]),
        .result (o_result[3*LIST_W +: LIST_W])
    );

endmodule
