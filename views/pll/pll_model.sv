// ==============================================================================
// pll_model.sv : behavioural PLL model for simulation
// ==============================================================================

`timescale 1ns / 1ps

module pll (
    input  logic       REF_CLK,
    input  logic       RESET,
    input  logic [5:0] REFDIV,
    input  logic [7:0] FBDIV,
    input  logic [3:0] POSTDIV,
    output logic       CLK_OUT,
    output logic       LOCK
);

    localparam int LockCycles = 64;

    int  ref_edges;
    int  run_epoch;
    bit  running;
    bit  armed;
    real first_edge_ns;
    real half_period_ns;

    initial begin
        CLK_OUT   = 1'b0;
        LOCK      = 1'b0;
        ref_edges = 0;
        run_epoch = 0;
        running   = 1'b0;
        armed     = 1'b0;
    end

    // ------------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------------

    always @(posedge RESET) begin
        armed     = 1'b1;
        running   = 1'b0;
        run_epoch = run_epoch + 1;
        ref_edges = 0;
        CLK_OUT   = 1'b0;
        LOCK      = 1'b0;
    end

    // ------------------------------------------------------------------------------
    // Reference count, period measurement and lock
    // ------------------------------------------------------------------------------

    // The output period is set from the first reference period after release.
    // Zero in any divider gives no output and no lock.
    always @(posedge REF_CLK) begin
        if (RESET) begin
            armed     = 1'b1;
            ref_edges = 0;
        end else begin
            ref_edges = ref_edges + 1;

            if (ref_edges == 1) begin
                first_edge_ns = $realtime;
            end

            if (ref_edges == 2 && REFDIV != 0 && FBDIV != 0 && POSTDIV != 0) begin
                half_period_ns = ($realtime - first_edge_ns) * REFDIV * POSTDIV / FBDIV / 2.0;
                running        = 1'b1;
            end

            if (ref_edges == LockCycles && running) begin
                LOCK = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Output oscillator
    // ------------------------------------------------------------------------------

    // Edges are placed on absolute times from the start so that rounding to the
    // time precision does not accumulate.
    int  start_epoch;
    int  half_cycles;
    real start_ns;
    real next_edge_ns;

    always begin
        wait (running);
        start_epoch = run_epoch;
        start_ns    = $realtime;
        half_cycles = 0;
        while (running && run_epoch == start_epoch) begin
            half_cycles  = half_cycles + 1;
            next_edge_ns = start_ns + half_cycles * half_period_ns;
            #(next_edge_ns - $realtime);
            if (running && run_epoch == start_epoch) begin
                CLK_OUT = ~CLK_OUT;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Divider rule
    // ------------------------------------------------------------------------------

    // The dividers are quasi-static in timing, so they must never move while
    // the PLL runs.
    always @(REFDIV or FBDIV or POSTDIV) begin
        if (armed) begin
            assert (RESET)
            else $error("pll: divider pins changed while RESET is low (REFDIV %0d FBDIV %0d POSTDIV %0d)",
                        REFDIV, FBDIV, POSTDIV);
        end
    end

endmodule
