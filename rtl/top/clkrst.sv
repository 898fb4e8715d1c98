// ==============================================================================
// clkrst.sv : core and ring clocks, resets and lock synchronizer
// ==============================================================================

module clkrst (
    input  logic ref_clk,
    input  logic ring_clk,
    input  logic scan_clk,
    input  logic pll_clk,
    input  logic pll_lock,
    input  logic pll_reset,
    input  logic pll_bypass,
    input  logic test_mode,
    input  logic core_rst_n,
    input  logic ring_rst_n,
    output logic clk_core,
    output logic clk_ring,
    output logic llr_clk,
    output logic dec_clk,
    output logic core_reset_n,
    output logic ring_reset_source_n,
    output logic ring_reset_n
);

    // ------------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------------

    logic clk_func;

    clock_mux u_mux_bypass (
        .clk0    (pll_clk),
        .clk1    (ref_clk),
        .select  (pll_bypass),
        .clk_out (clk_func)
    );

    clock_mux u_mux_core (
        .clk0    (clk_func),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_core)
    );

    clock_mux u_mux_ring (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_ring)
    );

    clock_buffer u_buf_llr (
        .clk_in  (clk_core),
        .clk_out (llr_clk)
    );

    clock_buffer u_buf_dec (
        .clk_in  (clk_core),
        .clk_out (dec_clk)
    );

    // ------------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------------

    // In func mode a PLL reset request or a lost lock asserts the core reset at
    // once. Bypass and test mode take the core reset from its pin alone.
    logic pll_ignored;
    logic core_source_n;
    logic lock_core;
    logic core_release_n;

    assign pll_ignored   = pll_bypass | test_mode;
    assign core_source_n = core_rst_n & (pll_ignored | (~pll_reset & pll_lock));

    sync_2ff u_sync_lock (
        .clk   (clk_core),
        .rst_n (core_source_n),
        .d     (pll_lock),
        .q     (lock_core)
    );

    // Release waits for the synchronized lock, then passes the reset synchronizer
    assign core_release_n = core_source_n & (pll_ignored | lock_core);

    reset_sync u_sync_core_reset (
        .clk        (clk_core),
        .rst_n      (core_release_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    // ------------------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------------------

    assign ring_reset_source_n = test_mode ? core_rst_n : ring_rst_n;

    reset_sync u_sync_ring_reset (
        .clk        (clk_ring),
        .rst_n      (ring_reset_source_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_reset_n)
    );

endmodule
