// ==============================================================================
// ldpc_pool.sv : LDPC decoder pool top level
// ==============================================================================

module ldpc_pool (
    input  logic         ref_clk,
    input  logic         core_rst_n,
    input  logic         pll_bypass,

    // LLR port
    output logic         llr_clk,
    input  logic         llr_valid,
    output logic         llr_ready,
    input  logic         llr_last,
    input  logic [127:0] llr_data,

    // Decoded port
    output logic         dec_clk,
    output logic         dec_valid,
    input  logic         dec_ready,
    output logic         dec_last,
    output logic [63:0]  dec_data,
    output logic [4:0]   dec_iter,
    output logic         dec_pass,

    // Register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_cs_n,
    input  logic         ring_sdi,
    output logic         ring_sdo,

    // Scan
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    // ------------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------------

    logic       clk_core;
    logic       clk_ring;
    logic       core_reset_n;
    logic       ring_reset_source_n;
    logic       ring_reset_n;
    logic       pll_clk;
    logic       pll_lock;
    logic       pll_reset;
    logic [5:0] pll_refdiv;
    logic [7:0] pll_fbdiv;
    logic [3:0] pll_postdiv;

    clkrst u_clkrst (
        .ref_clk             (ref_clk),
        .ring_clk            (ring_clk),
        .scan_clk            (scan_clk),
        .pll_clk             (pll_clk),
        .pll_lock            (pll_lock),
        .pll_reset           (pll_reset),
        .pll_bypass          (pll_bypass),
        .test_mode           (test_mode),
        .core_rst_n          (core_rst_n),
        .ring_rst_n          (ring_rst_n),
        .clk_core            (clk_core),
        .clk_ring            (clk_ring),
        .llr_clk             (llr_clk),
        .dec_clk             (dec_clk),
        .core_reset_n        (core_reset_n),
        .ring_reset_source_n (ring_reset_source_n),
        .ring_reset_n        (ring_reset_n)
    );

    pll u_pll (
        .REF_CLK (ref_clk),
        .RESET   (pll_reset),
        .REFDIV  (pll_refdiv),
        .FBDIV   (pll_fbdiv),
        .POSTDIV (pll_postdiv),
        .CLK_OUT (pll_clk),
        .LOCK    (pll_lock)
    );

    // ------------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------------

    logic [4:0] iter_cap;
    logic       iter_cap_valid;
    logic       frame_error;
    logic [3:0] engine_busy;

    ring u_ring (
        .clk_ring            (clk_ring),
        .ring_reset_n        (ring_reset_n),
        .ring_reset_source_n (ring_reset_source_n),
        .test_mode           (test_mode),
        .pll_bypass          (pll_bypass),
        .ring_cs_n           (ring_cs_n),
        .ring_sdi            (ring_sdi),
        .ring_sdo            (ring_sdo),
        .pll_lock            (pll_lock),
        .pll_reset           (pll_reset),
        .pll_refdiv          (pll_refdiv),
        .pll_fbdiv           (pll_fbdiv),
        .pll_postdiv         (pll_postdiv),
        .clk_core            (clk_core),
        .core_reset_n        (core_reset_n),
        .frame_error         (frame_error),
        .engine_busy         (engine_busy),
        .iter_cap            (iter_cap),
        .iter_cap_valid      (iter_cap_valid)
    );

    // ------------------------------------------------------------------------------
    // Intake and dispatch
    // ------------------------------------------------------------------------------

    logic         codeword_start;
    logic         codeword_error;
    logic         boundary_next;
    logic         list_valid;
    logic         list_last;
    logic         list_abort;
    logic [175:0] list_data;
    logic         tag_free;

    logic [3:0]   hub_in_valid;
    logic         hub_in_last;
    logic         hub_in_abort;
    logic [3:0]   hub_in_tag;
    logic [63:0]  hub_in_data;
    logic [3:0]   hub_in_credit;

    intake u_intake (
        .clk            (clk_core),
        .rst_n          (core_reset_n),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_last       (llr_last),
        .llr_data       (llr_data),
        .codeword_start (codeword_start),
        .codeword_error (codeword_error),
        .boundary_next  (boundary_next),
        .list_valid     (list_valid),
        .list_last      (list_last),
        .list_abort     (list_abort),
        .list_data      (list_data),
        .frame_error    (frame_error)
    );

    dispatch u_dispatch (
        .clk            (clk_core),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .codeword_start (codeword_start),
        .codeword_error (codeword_error),
        .boundary_next  (boundary_next),
        .list_valid     (list_valid),
        .list_last      (list_last),
        .list_abort     (list_abort),
        .list_data      (list_data),
        .iter_cap_valid (iter_cap_valid),
        .llr_ready      (llr_ready),
        .tag_free       (tag_free),
        .in_credit      (hub_in_credit),
        .in_valid       (hub_in_valid),
        .in_last        (hub_in_last),
        .in_abort       (hub_in_abort),
        .in_tag         (hub_in_tag),
        .in_data        (hub_in_data)
    );

    // ------------------------------------------------------------------------------
    // Reorder buffer and decoded port
    // ------------------------------------------------------------------------------

    logic [3:0]       hub_out_grant;
    logic [3:0]       hub_out_req;
    logic [3:0]       hub_out_valid;
    logic [3:0]       hub_out_last;
    logic [3:0][3:0]  hub_out_tag;
    logic [3:0][63:0] hub_out_data;
    logic [3:0][4:0]  hub_out_iter;
    logic [3:0]       hub_out_pass;
    logic [2:0]       fifo_free;
    logic             fifo_write;
    logic [70:0]      fifo_word;

    rob u_rob (
        .clk        (clk_core),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .out_req    (hub_out_req),
        .out_grant  (hub_out_grant),
        .out_valid  (hub_out_valid),
        .out_last   (hub_out_last),
        .out_tag    (hub_out_tag),
        .out_data   (hub_out_data),
        .out_iter   (hub_out_iter),
        .out_pass   (hub_out_pass),
        .tag_free   (tag_free),
        .fifo_free  (fifo_free),
        .fifo_write (fifo_write),
        .fifo_word  (fifo_word)
    );

    dec_port u_dec_port (
        .clk       (clk_core),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .write     (fifo_write),
        .word      (fifo_word),
        .free      (fifo_free),
        .dec_ready (dec_ready),
        .dec_valid (dec_valid),
        .dec_last  (dec_last),
        .dec_data  (dec_data),
        .dec_iter  (dec_iter),
        .dec_pass  (dec_pass)
    );

    // ------------------------------------------------------------------------------
    // Engine 0
    // ------------------------------------------------------------------------------

    logic        eng0_in_valid;
    logic        eng0_in_last;
    logic        eng0_in_abort;
    logic [3:0]  eng0_in_tag;
    logic [63:0] eng0_in_data;
    logic        eng0_in_credit;
    logic        eng0_out_req;
    logic        eng0_out_grant;
    logic        eng0_out_valid;
    logic        eng0_out_last;
    logic [3:0]  eng0_out_tag;
    logic [63:0] eng0_out_data;
    logic [4:0]  eng0_out_iter;
    logic        eng0_out_pass;

    lane_pipe #(
        .STAGES (2)
    ) u_lane0 (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .hub_in_valid  (hub_in_valid[0]),
        .hub_in_last   (hub_in_last),
        .hub_in_abort  (hub_in_abort),
        .hub_in_tag    (hub_in_tag),
        .hub_in_data   (hub_in_data),
        .hub_out_grant (hub_out_grant[0]),
        .hub_in_credit (hub_in_credit[0]),
        .hub_out_req   (hub_out_req[0]),
        .hub_out_valid (hub_out_valid[0]),
        .hub_out_last  (hub_out_last[0]),
        .hub_out_tag   (hub_out_tag[0]),
        .hub_out_data  (hub_out_data[0]),
        .hub_out_iter  (hub_out_iter[0]),
        .hub_out_pass  (hub_out_pass[0]),
        .eng_in_valid  (eng0_in_valid),
        .eng_in_last   (eng0_in_last),
        .eng_in_abort  (eng0_in_abort),
        .eng_in_tag    (eng0_in_tag),
        .eng_in_data   (eng0_in_data),
        .eng_out_grant (eng0_out_grant),
        .eng_in_credit (eng0_in_credit),
        .eng_out_req   (eng0_out_req),
        .eng_out_valid (eng0_out_valid),
        .eng_out_last  (eng0_out_last),
        .eng_out_tag   (eng0_out_tag),
        .eng_out_data  (eng0_out_data),
        .eng_out_iter  (eng0_out_iter),
        .eng_out_pass  (eng0_out_pass)
    );

    ldpc_engine u_engine0 (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .in_valid     (eng0_in_valid),
        .in_last      (eng0_in_last),
        .in_abort     (eng0_in_abort),
        .in_tag       (eng0_in_tag),
        .in_data      (eng0_in_data),
        .in_credit    (eng0_in_credit),
        .out_req      (eng0_out_req),
        .out_grant    (eng0_out_grant),
        .out_valid    (eng0_out_valid),
        .out_last     (eng0_out_last),
        .out_tag      (eng0_out_tag),
        .out_data     (eng0_out_data),
        .out_iter     (eng0_out_iter),
        .out_pass     (eng0_out_pass),
        .cfg_iter_cap (iter_cap),
        .stat_busy    (engine_busy[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[1:0]),
        .scan_out     (scan_out[1:0])
    );

    // ------------------------------------------------------------------------------
    // Engine 1
    // ------------------------------------------------------------------------------

    logic        eng1_in_valid;
    logic        eng1_in_last;
    logic        eng1_in_abort;
    logic [3:0]  eng1_in_tag;
    logic [63:0] eng1_in_data;
    logic        eng1_in_credit;
    logic        eng1_out_req;
    logic        eng1_out_grant;
    logic        eng1_out_valid;
    logic        eng1_out_last;
    logic [3:0]  eng1_out_tag;
    logic [63:0] eng1_out_data;
    logic [4:0]  eng1_out_iter;
    logic        eng1_out_pass;

    lane_pipe #(
        .STAGES (1)
    ) u_lane1 (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .hub_in_valid  (hub_in_valid[1]),
        .hub_in_last   (hub_in_last),
        .hub_in_abort  (hub_in_abort),
        .hub_in_tag    (hub_in_tag),
        .hub_in_data   (hub_in_data),
        .hub_out_grant (hub_out_grant[1]),
        .hub_in_credit (hub_in_credit[1]),
        .hub_out_req   (hub_out_req[1]),
        .hub_out_valid (hub_out_valid[1]),
        .hub_out_last  (hub_out_last[1]),
        .hub_out_tag   (hub_out_tag[1]),
        .hub_out_data  (hub_out_data[1]),
        .hub_out_iter  (hub_out_iter[1]),
        .hub_out_pass  (hub_out_pass[1]),
        .eng_in_valid  (eng1_in_valid),
        .eng_in_last   (eng1_in_last),
        .eng_in_abort  (eng1_in_abort),
        .eng_in_tag    (eng1_in_tag),
        .eng_in_data   (eng1_in_data),
        .eng_out_grant (eng1_out_grant),
        .eng_in_credit (eng1_in_credit),
        .eng_out_req   (eng1_out_req),
        .eng_out_valid (eng1_out_valid),
        .eng_out_last  (eng1_out_last),
        .eng_out_tag   (eng1_out_tag),
        .eng_out_data  (eng1_out_data),
        .eng_out_iter  (eng1_out_iter),
        .eng_out_pass  (eng1_out_pass)
    );

    ldpc_engine u_engine1 (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .in_valid     (eng1_in_valid),
        .in_last      (eng1_in_last),
        .in_abort     (eng1_in_abort),
        .in_tag       (eng1_in_tag),
        .in_data      (eng1_in_data),
        .in_credit    (eng1_in_credit),
        .out_req      (eng1_out_req),
        .out_grant    (eng1_out_grant),
        .out_valid    (eng1_out_valid),
        .out_last     (eng1_out_last),
        .out_tag      (eng1_out_tag),
        .out_data     (eng1_out_data),
        .out_iter     (eng1_out_iter),
        .out_pass     (eng1_out_pass),
        .cfg_iter_cap (iter_cap),
        .stat_busy    (engine_busy[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2])
    );

    // ------------------------------------------------------------------------------
    // Engine 2
    // ------------------------------------------------------------------------------

    logic        eng2_in_valid;
    logic        eng2_in_last;
    logic        eng2_in_abort;
    logic [3:0]  eng2_in_tag;
    logic [63:0] eng2_in_data;
    logic        eng2_in_credit;
    logic        eng2_out_req;
    logic        eng2_out_grant;
    logic        eng2_out_valid;
    logic        eng2_out_last;
    logic [3:0]  eng2_out_tag;
    logic [63:0] eng2_out_data;
    logic [4:0]  eng2_out_iter;
    logic        eng2_out_pass;

    lane_pipe #(
        .STAGES (1)
    ) u_lane2 (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .hub_in_valid  (hub_in_valid[2]),
        .hub_in_last   (hub_in_last),
        .hub_in_abort  (hub_in_abort),
        .hub_in_tag    (hub_in_tag),
        .hub_in_data   (hub_in_data),
        .hub_out_grant (hub_out_grant[2]),
        .hub_in_credit (hub_in_credit[2]),
        .hub_out_req   (hub_out_req[2]),
        .hub_out_valid (hub_out_valid[2]),
        .hub_out_last  (hub_out_last[2]),
        .hub_out_tag   (hub_out_tag[2]),
        .hub_out_data  (hub_out_data[2]),
        .hub_out_iter  (hub_out_iter[2]),
        .hub_out_pass  (hub_out_pass[2]),
        .eng_in_valid  (eng2_in_valid),
        .eng_in_last   (eng2_in_last),
        .eng_in_abort  (eng2_in_abort),
        .eng_in_tag    (eng2_in_tag),
        .eng_in_data   (eng2_in_data),
        .eng_out_grant (eng2_out_grant),
        .eng_in_credit (eng2_in_credit),
        .eng_out_req   (eng2_out_req),
        .eng_out_valid (eng2_out_valid),
        .eng_out_last  (eng2_out_last),
        .eng_out_tag   (eng2_out_tag),
        .eng_out_data  (eng2_out_data),
        .eng_out_iter  (eng2_out_iter),
        .eng_out_pass  (eng2_out_pass)
    );

    ldpc_engine u_engine2 (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .in_valid     (eng2_in_valid),
        .in_last      (eng2_in_last),
        .in_abort     (eng2_in_abort),
        .in_tag       (eng2_in_tag),
        .in_data      (eng2_in_data),
        .in_credit    (eng2_in_credit),
        .out_req      (eng2_out_req),
        .out_grant    (eng2_out_grant),
        .out_valid    (eng2_out_valid),
        .out_last     (eng2_out_last),
        .out_tag      (eng2_out_tag),
        .out_data     (eng2_out_data),
        .out_iter     (eng2_out_iter),
        .out_pass     (eng2_out_pass),
        .cfg_iter_cap (iter_cap),
        .stat_busy    (engine_busy[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[5:4]),
        .scan_out     (scan_out[5:4])
    );

    // ------------------------------------------------------------------------------
    // Engine 3
    // ------------------------------------------------------------------------------

    logic        eng3_in_valid;
    logic        eng3_in_last;
    logic        eng3_in_abort;
    logic [3:0]  eng3_in_tag;
    logic [63:0] eng3_in_data;
    logic        eng3_in_credit;
    logic        eng3_out_req;
    logic        eng3_out_grant;
    logic        eng3_out_valid;
    logic        eng3_out_last;
    logic [3:0]  eng3_out_tag;
    logic [63:0] eng3_out_data;
    logic [4:0]  eng3_out_iter;
    logic        eng3_out_pass;

    lane_pipe #(
        .STAGES (1)
    ) u_lane3 (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .hub_in_valid  (hub_in_valid[3]),
        .hub_in_last   (hub_in_last),
        .hub_in_abort  (hub_in_abort),
        .hub_in_tag    (hub_in_tag),
        .hub_in_data   (hub_in_data),
        .hub_out_grant (hub_out_grant[3]),
        .hub_in_credit (hub_in_credit[3]),
        .hub_out_req   (hub_out_req[3]),
        .hub_out_valid (hub_out_valid[3]),
        .hub_out_last  (hub_out_last[3]),
        .hub_out_tag   (hub_out_tag[3]),
        .hub_out_data  (hub_out_data[3]),
        .hub_out_iter  (hub_out_iter[3]),
        .hub_out_pass  (hub_out_pass[3]),
        .eng_in_valid  (eng3_in_valid),
        .eng_in_last   (eng3_in_last),
        .eng_in_abort  (eng3_in_abort),
        .eng_in_tag    (eng3_in_tag),
        .eng_in_data   (eng3_in_data),
        .eng_out_grant (eng3_out_grant),
        .eng_in_credit (eng3_in_credit),
        .eng_out_req   (eng3_out_req),
        .eng_out_valid (eng3_out_valid),
        .eng_out_last  (eng3_out_last),
        .eng_out_tag   (eng3_out_tag),
        .eng_out_data  (eng3_out_data),
        .eng_out_iter  (eng3_out_iter),
        .eng_out_pass  (eng3_out_pass)
    );

    ldpc_engine u_engine3 (
        .clk          (clk_core),
        .rst_n        (core_reset_n),
        .in_valid     (eng3_in_valid),
        .in_last      (eng3_in_last),
        .in_abort     (eng3_in_abort),
        .in_tag       (eng3_in_tag),
        .in_data      (eng3_in_data),
        .in_credit    (eng3_in_credit),
        .out_req      (eng3_out_req),
        .out_grant    (eng3_out_grant),
        .out_valid    (eng3_out_valid),
        .out_last     (eng3_out_last),
        .out_tag      (eng3_out_tag),
        .out_data     (eng3_out_data),
        .out_iter     (eng3_out_iter),
        .out_pass     (eng3_out_pass),
        .cfg_iter_cap (iter_cap),
        .stat_busy    (engine_busy[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:6]),
        .scan_out     (scan_out[7:6])
    );

    // Top chains are stitched when scan is inserted
    assign scan_out[9:8] = 2'b00;

endmodule
