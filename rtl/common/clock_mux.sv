// ==============================================================================
// clock_mux.sv : static clock multiplexer
// ==============================================================================

module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    // The select is a strap that changes only in reset, so no glitch guard
    assign clk_out = select ? clk1 : clk0;

endmodule
