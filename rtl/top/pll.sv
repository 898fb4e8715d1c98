// ==============================================================================
// pll.sv : PLL black box, ports only
// ==============================================================================

(* blackbox *)
module pll (
    input  logic       REF_CLK,
    input  logic       RESET,
    input  logic [5:0] REFDIV,
    input  logic [7:0] FBDIV,
    input  logic [3:0] POSTDIV,
    output logic       CLK_OUT,
    output logic       LOCK
);

endmodule
