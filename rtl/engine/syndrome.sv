// ==============================================================================
// syndrome.sv : hard decisions and parity test
// ==============================================================================

module syndrome
    import ldpc_pkg::*;
(
    input  logic                clk,
    input  logic                write_enable,
    input  logic [3:0][4:0]     position,
    input  logic [3:0][5:0]     symbol,
    output logic [6*K_VARS-1:0] information,
    output logic                parity_ok
);

    // ==========================================================================
    // Decision registers
    // ==========================================================================

    // Variable 22 j + k is written only by block j, so each register has one source
    logic [5:0] decided [N_VARS];

    for (genvar j = 0; j < 4; j++) begin : g_block
        for (genvar k = 0; k < LIFT; k++) begin : g_variable
            always_ff @(posedge clk) begin
                if (write_enable && position[j] == 5'(k)) begin
                    decided[LIFT*j+k] <= symbol[j];
                end
            end
        end
    end

    for (genvar v = 0; v < K_VARS; v++) begin : g_information
        assign information[6*v +: 6] = decided[v];
    end

    // ==========================================================================
    // Parity equations
    // ==========================================================================

    logic [N_CHECKS-1:0] failing;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int i = 0; i < LIFT; i++) begin
                logic [5:0] total;
                total = 6'd0;
                for (int j = 0; j < 4; j++) begin
                    total = total ^ gf_mul(decided[check_variable(r, i, j)], coeff_of(r, i, j));
                end
                failing[LIFT*r+i] = |total;
            end
        end
    end

    always_ff @(posedge clk) begin
        parity_ok <= ~|failing;
    end

endmodule
