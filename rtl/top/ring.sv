// ==============================================================================
// ring.sv : register ring, PLL control and core crossings
// ==============================================================================

module ring (
    input  logic       clk_ring,
    input  logic       ring_reset_n,
    input  logic       ring_reset_source_n,
    input  logic       test_mode,
    input  logic       pll_bypass,
    input  logic       ring_cs_n,
    input  logic       ring_sdi,
    output logic       ring_sdo,
    input  logic       pll_lock,
    output logic       pll_reset,
    output logic [5:0] pll_refdiv,
    output logic [7:0] pll_fbdiv,
    output logic [3:0] pll_postdiv,
    input  logic       clk_core,
    input  logic       core_reset_n,
    input  logic       frame_error,
    input  logic [3:0] engine_busy,
    output logic [4:0] iter_cap,
    output logic       iter_cap_valid
);

    localparam logic [5:0] RefdivReset  = 6'd5;
    localparam logic [7:0] FbdivReset   = 8'd96;
    localparam logic [3:0] PostdivReset = 4'd4;
    localparam logic [4:0] IterCapReset = 5'd20;

    logic       pll_rst_q;
    logic [4:0] iter_cap_q;
    logic       frame_err_q;
    logic       lock_ring;
    logic [3:0] busy_ring;
    logic       frame_event;

    // ------------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------------

    logic [31:0] shift_q;
    logic [5:0]  edge_count_q;
    logic [31:0] capture;
    logic        update;

    assign capture = {2'b00, busy_ring, lock_ring, frame_err_q, iter_cap_q,
                      pll_postdiv, pll_fbdiv, pll_refdiv, pll_rst_q};

    // A frame of exactly 32 edges is taken at the first edge with ring_cs_n high
    assign update = ring_cs_n & (edge_count_q == 6'd32);

    // The frame logic has no reset. It captures whenever ring_cs_n is high, so
    // a frame can start in the first ring_clk cycle after a ring reset.
    always_ff @(posedge clk_ring) begin
        if (ring_cs_n) begin
            shift_q      <= capture;
            edge_count_q <= '0;
        end else begin
            shift_q <= {ring_sdi, shift_q[31:1]};
            if (edge_count_q != 6'd33) begin
                edge_count_q <= edge_count_q + 6'd1;
            end
        end
    end

    assign ring_sdo = shift_q[0];

    // ------------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk_ring or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            pll_rst_q   <= 1'b0;
            iter_cap_q  <= IterCapReset;
            frame_err_q <= 1'b0;
        end else begin
            if (update) begin
                pll_rst_q  <= shift_q[0];
                iter_cap_q <= shift_q[23:19];
            end
            frame_err_q <= frame_event | (frame_err_q & ~(update & shift_q[24]));
        end
    end

    // ------------------------------------------------------------------------------
    // Dividers
    // ------------------------------------------------------------------------------

    // The divider reset is the ring reset delayed by two ring_clk cycles, so
    // the dividers return to their reset values while the PLL reset is
    // already high and never move under a running PLL.
    logic        divider_keep_n;
    logic        divider_reset_n;
    logic        divider_load;
    logic [17:0] divider_next;

    sync_2ff u_sync_divider_clear (
        .clk   (clk_ring),
        .rst_n (1'b1),
        .d     (ring_reset_source_n),
        .q     (divider_keep_n)
    );

    // The delaying stages are on the ring's scan chain, so in test mode the
    // dividers take the raw reset instead, or shifting would reset them.
    assign divider_reset_n = test_mode ? ring_reset_source_n : divider_keep_n;

    assign divider_load = update & pll_rst_q & shift_q[0];
    assign divider_next = divider_load ? shift_q[18:1] : {pll_postdiv, pll_fbdiv, pll_refdiv};

    always_ff @(posedge clk_ring or negedge divider_reset_n) begin
        if (!divider_reset_n) begin
            {pll_postdiv, pll_fbdiv, pll_refdiv} <= {PostdivReset, FbdivReset, RefdivReset};
        end else begin
            {pll_postdiv, pll_fbdiv, pll_refdiv} <= divider_next;
        end
    end

    assign pll_reset = ~ring_reset_source_n | ~ring_reset_n | pll_rst_q | test_mode;

    // Registers start at random values in simulation, so the assertions judge
    // nothing until the reset has been seen low at a clock edge
    bit reset_seen = 1'b0;

    always @(posedge clk_ring) begin
        if (!ring_reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Divider rule
    always @(posedge clk_ring) begin
        if (reset_seen && (!divider_keep_n || divider_next != {pll_postdiv, pll_fbdiv, pll_refdiv})) begin
            assert (pll_reset)
            else $error("ring: divider registers change while the PLL reset is low");
        end
    end

    // ------------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------------

    sync_2ff u_sync_lock (
        .clk   (clk_ring),
        .rst_n (ring_reset_n),
        .d     (pll_lock),
        .q     (lock_ring)
    );

    for (genvar engine = 0; engine < 4; engine++) begin : g_busy
        sync_2ff u_sync_busy (
            .clk   (clk_ring),
            .rst_n (ring_reset_n),
            .d     (engine_busy[engine]),
            .q     (busy_ring[engine])
        );
    end

    // ------------------------------------------------------------------------------
    // Frame error handshake
    // ------------------------------------------------------------------------------

    // A four-phase request and acknowledge. A frame error sets the pending
    // flag, which raises the request once the last acknowledge has fallen, and
    // errors found meanwhile wait in the flag for the next request. Neither
    // side takes the core reset, so a core reset keeps every error that has
    // reached the flag, also while ring_clk is stopped.
    //
    // The core side takes the ring reset from its source and, in func mode, is
    // held while LOCK is low, because the core clock stops with the PLL and
    // the side must be cleared at clock edges once it runs again. Clearing it
    // only lowers the request, which the ring side never takes as an error.
    // The ring side answers only while the synchronized LOCK says that the
    // core side is out of that reset, and holds its acknowledge otherwise.
    logic frame_reset_source_n;
    logic frame_reset_n;
    logic frame_pending_q;
    logic frame_request_q;
    logic frame_request_ring;
    logic frame_ack_q;
    logic frame_ack_core;
    logic frame_raise;
    logic frame_enable;

    assign frame_reset_source_n = ring_reset_source_n & (pll_bypass | test_mode | pll_lock);

    reset_sync u_sync_frame_reset (
        .clk        (clk_core),
        .rst_n      (frame_reset_source_n),
        .test_mode  (test_mode),
        .rst_sync_n (frame_reset_n)
    );

    // Core side
    sync_2ff u_sync_frame_ack (
        .clk   (clk_core),
        .rst_n (frame_reset_n),
        .d     (frame_ack_q),
        .q     (frame_ack_core)
    );

    assign frame_raise = (frame_pending_q | frame_error) & ~frame_request_q & ~frame_ack_core;

    always_ff @(posedge clk_core or negedge frame_reset_n) begin
        if (!frame_reset_n) begin
            frame_pending_q <= 1'b0;
            frame_request_q <= 1'b0;
        end else begin
            frame_pending_q <= (frame_pending_q | frame_error) & ~frame_raise;
            if (frame_raise) begin
                frame_request_q <= 1'b1;
            end else if (frame_ack_core) begin
                frame_request_q <= 1'b0;
            end
        end
    end

    // Ring side
    sync_2ff u_sync_frame_request (
        .clk   (clk_ring),
        .rst_n (ring_reset_n),
        .d     (frame_request_q),
        .q     (frame_request_ring)
    );

    assign frame_enable = lock_ring | pll_bypass | test_mode;

    always_ff @(posedge clk_ring or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            frame_ack_q <= 1'b0;
        end else if (frame_enable) begin
            frame_ack_q <= frame_request_ring;
        end
    end

    assign frame_event = frame_request_ring & ~frame_ack_q & frame_enable;

    // ------------------------------------------------------------------------------
    // Iteration cap handshake
    // ------------------------------------------------------------------------------

    // The core reset clears both sides of the handshake at once, also while
    // ring_clk is stopped, so no request from before the reset can be answered
    // after it. The ring reset does not take part: in func mode it asserts the
    // core reset, and in bypass the running exchange carries the reset cap.
    logic       cap_request_q;
    logic       cap_request_ring;
    logic       cap_ack_q;
    logic       cap_ack_core;
    logic [4:0] cap_hold_q;
    logic       cap_armed_q;

    // Ring side. The holding register needs no reset: it is loaded in the cycle
    // in which the acknowledge toggles, before the core can read it, and again
    // only after the core's next request has been seen.
    sync_2ff u_sync_cap_request (
        .clk   (clk_ring),
        .rst_n (core_reset_n),
        .d     (cap_request_q),
        .q     (cap_request_ring)
    );

    always_ff @(posedge clk_ring or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cap_ack_q <= 1'b0;
        end else if (cap_request_ring != cap_ack_q) begin
            cap_ack_q <= cap_request_ring;
        end
    end

    always_ff @(posedge clk_ring) begin
        if (cap_request_ring != cap_ack_q) begin
            cap_hold_q <= iter_cap_q;
        end
    end

    // Core side
    // Request and acknowledge agree right after a core reset. That first match
    // only sends a request, so the cap is taken from the answer to a request
    // made after the reset, and only in the cycle in which the synchronized
    // acknowledge matches the request, while the holding register is stable.
    sync_2ff u_sync_cap_ack (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (cap_ack_q),
        .q     (cap_ack_core)
    );

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cap_request_q  <= 1'b0;
            cap_armed_q    <= 1'b0;
            iter_cap       <= IterCapReset;
            iter_cap_valid <= 1'b0;
        end else if (cap_ack_core == cap_request_q) begin
            cap_request_q <= ~cap_request_q;
            cap_armed_q   <= 1'b1;
            if (cap_armed_q) begin
                iter_cap       <= cap_hold_q;
                iter_cap_valid <= 1'b1;
            end
        end
    end

endmodule
