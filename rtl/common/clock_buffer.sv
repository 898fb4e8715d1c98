// ==============================================================================
// clock_buffer.sv : clock buffer toward an output pin
// ==============================================================================

module clock_buffer (
    input  logic clk_in,
    output logic clk_out
);

    assign clk_out = clk_in;

endmodule
