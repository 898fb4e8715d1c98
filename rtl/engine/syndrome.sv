// ==============================================================================
// syndrome.sv : hard decisions and parity test
// ==============================================================================

module syndrome
    import ldpc_pkg::*;
(
    input  logic                clk,
    input  logic                write_enable,
    input  logic                write_layer,
    input  logic                write_first,
    input  logic [3:0][5:0]     symbol,
    input  logic [3:0][5:0]     check_symbol,
    output logic [6*K_VARS-1:0] information,
    output logic                parity_ok
);

    // ==========================================================================
    // Decision registers
    // ==========================================================================

    // Each block's 22 registers rotate by one place at every write, and a
    // check of layer r writes at the fixed place (S[r][j] - 1) mod 22. An
    // iteration makes 44 writes, so at its end, where the parity and the
    // result are taken, register k of block j holds variable 22 j + k.
    logic [5:0] decided [N_VARS];

    for (genvar j = 0; j < 4; j++) begin : g_block
        localparam int TAP0 = (shift_of(0, j) + LIFT - 1) % LIFT;
        localparam int TAP1 = (shift_of(1, j) + LIFT - 1) % LIFT;

        for (genvar k = 0; k < LIFT; k++) begin : g_variable
            always_ff @(posedge clk) begin
                if (write_enable) begin
                    if ((k == TAP0 && !write_layer) || (k == TAP1 && write_layer)) begin
                        decided[LIFT*j+k] <= symbol[j];
                    end else begin
                        decided[LIFT*j+k] <= decided[LIFT*j+(k+1)%LIFT];
                    end
                end
            end
        end
    end

    for (genvar v = 0; v < K_VARS; v++) begin : g_information
        assign information[6*v +: 6] = decided[v];
    end

    // ==========================================================================
    // Layer 0 equations
    // ==========================================================================

    logic [LIFT-1:0] failing;

    always_comb begin
        for (int i = 0; i < LIFT; i++) begin
            logic [5:0] total;
            total = 6'd0;
            for (int j = 0; j < 4; j++) begin
                total = total ^ gf_mul(decided[check_variable(0, i, j)], coeff_of(0, i, j));
            end
            failing[i] = |total;
        end
    end

    // ==========================================================================
    // Layer 1 equations
    // ==========================================================================

    // A layer 1 check makes the last decision of the iteration on each of its
    // variables, and H times that decision is the winning symbol in the check's
    // domain. Its equation is therefore tested as it writes, on the four winners,
    // and the flag collects the 22 checks from check 0 on.
    logic [5:0] check_total;
    logic       layer1_failing;

    assign check_total = check_symbol[0] ^ check_symbol[1] ^ check_symbol[2] ^ check_symbol[3];

    always_ff @(posedge clk) begin
        if (write_enable && write_layer) begin
            layer1_failing <= (layer1_failing && !write_first) || (|check_total);
        end
    end

    always_ff @(posedge clk) begin
        parity_ok <= !(|failing) && !layer1_failing;
    end

endmodule
