// ==============================================================================
// decision.sv : hard decision of one edge, divide by H
// ==============================================================================

module decision
    import ldpc_pkg::*;
#(
    parameter int BLOCK = 0,
    parameter int M     = NM
) (
    input  logic              clk,
    input  logic              run,
    input  logic [4:0]        phase,
    input  logic              layer_in,
    input  logic [4:0]        index_in,
    input  logic [LIST_W-1:0] u_in,
    input  logic [LIST_W-1:0] o_in,
    output logic [LIST_W-1:0] message,
    output logic [5:0]        symbol,
    output logic [5:0]        check_symbol
);

    // The message arrives divided by H, and each v2c symbol is divided as it
    // is looked up. The division maps symbols one to one, so the lookups and
    // the winner match those of the check's domain.

    logic       advance;
    logic [5:0] inverse;

    assign advance = run && (phase == 5'(SLOT_CYCLES - 1));

    logic [LIST_W-1:0] v2c;

    // The coefficient is looked up once a slot, so that the table stays out
    // of the path from the pair to the clock gate of the best sum
    always_ff @(posedge clk) begin
        if (advance) begin
            v2c     <= u_in;
            message <= o_in;
            inverse <= coeff_inverse_of(int'(layer_in), int'(index_in), BLOCK);
        end else if (run) begin
            v2c <= {INVALID_PAIR, v2c[LIST_W-1:PAIR_W]};
        end
    end

    // ==========================================================================
    // Best sum
    // ==========================================================================

    logic [4:0] head_llr;
    logic [5:0] head_symbol;
    logic [5:0] total;
    logic       head_valid;
    logic [5:0] best;
    logic       best_found;

    assign head_llr    = v2c[4:0];
    assign head_symbol = gf_mul(v2c[10:5], inverse);
    assign head_valid  = (head_llr != 5'd31);
    assign total       = {1'b0, head_llr} + {1'b0, list_lookup(message, head_symbol, M)};

    // Lowest pair wins a tie
    always_ff @(posedge clk) begin
        if (run && phase < 5'(PAIRS)) begin
            if (head_valid && (phase == 5'd0 || !best_found || total < best)) begin
                best         <= total;
                best_found   <= 1'b1;
                symbol       <= head_symbol;
                check_symbol <= v2c[10:5];
            end else if (phase == 5'd0) begin
                best_found <= 1'b0;
            end
        end
    end

endmodule
