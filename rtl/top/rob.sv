// ==============================================================================
// rob.sv : reorder buffer, result grants and in-order release
// ==============================================================================

module rob (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    // Engine lanes
    input  logic [3:0]            out_req,
    output logic [3:0]            out_grant,
    input  logic [3:0]            out_valid,
    input  logic [3:0]            out_last,
    input  logic [3:0][3:0]       out_tag,
    input  logic [3:0][63:0]      out_data,
    input  logic [3:0][4:0]       out_iter,
    input  logic [3:0]            out_pass,

    // Dispatcher
    output logic                  tag_free,

    // Decoded port FIFO
    input  logic [2:0]            fifo_free,
    output logic                  fifo_write,
    output logic [70:0]           fifo_word
);

    localparam int Tags = 12;

    // ------------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------------

    // One burst at a time, lowest engine first. Requests and bursts come through
    // lanes of equal depth, so a request seen here after the last word is new.
    logic       burst_busy_q;
    logic [3:0] grant_next;
    logic       word_valid;
    logic       word_last;

    always_comb begin
        grant_next = 4'd0;
        for (int engine = 3; engine >= 0; engine--) begin
            if (out_req[engine]) begin
                grant_next = 4'(1 << engine);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_busy_q <= 1'b0;
            out_grant    <= '0;
        end else begin
            out_grant <= burst_busy_q ? 4'd0 : grant_next;
            if (!burst_busy_q && out_req != 4'd0) begin
                burst_busy_q <= 1'b1;
            end else if (word_valid && word_last) begin
                burst_busy_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Burst words
    // ------------------------------------------------------------------------------

    logic [3:0]  word_tag;
    logic [63:0] word_data;
    logic [4:0]  word_iter;
    logic        word_pass;
    logic [2:0]  word_index_q;

    always_comb begin
        word_valid = 1'b0;
        word_last  = 1'b0;
        word_tag   = '0;
        word_data  = '0;
        word_iter  = '0;
        word_pass  = 1'b0;
        for (int engine = 0; engine < 4; engine++) begin
            if (out_valid[engine]) begin
                word_valid = 1'b1;
                word_last  = word_last | out_last[engine];
                word_tag   = word_tag | out_tag[engine];
                word_data  = word_data | out_data[engine];
                word_iter  = word_iter | out_iter[engine];
                word_pass  = word_pass | out_pass[engine];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index_q <= '0;
        end else if (word_valid) begin
            word_index_q <= word_last ? 3'd0 : word_index_q + 3'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------------

    logic [Tags-1:0]      full_q;
    logic [Tags-1:0][4:0] iter_q;
    logic [Tags-1:0]      pass_q;
    logic [3:0]           release_tag_q;
    logic [2:0]           release_word_q;
    logic                 read_issue;
    logic                 slot_done;

    assign slot_done = read_issue & (release_word_q == 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_q <= '0;
        end else begin
            for (int tag = 0; tag < Tags; tag++) begin
                if (word_valid && word_last && word_tag == 4'(tag)) begin
                    full_q[tag] <= 1'b1;
                end else if (slot_done && release_tag_q == 4'(tag)) begin
                    full_q[tag] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid && word_index_q == 3'd0) begin
            iter_q[word_tag] <= word_iter;
            pass_q[word_tag] <= word_pass;
        end
    end

    // ------------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------------

    // A burst word always writes. A release read waits for a free cycle and for
    // a FIFO entry not yet promised to a read in flight.
    logic       read_stage1_q;
    logic       read_stage2_q;
    logic [6:0] read_meta1_q;
    logic [6:0] read_meta2_q;
    logic [2:0] reads_in_flight;

    assign reads_in_flight = {2'b00, read_stage1_q} + {2'b00, read_stage2_q};
    assign read_issue      = full_q[release_tag_q] & ~word_valid & (fifo_free > reads_in_flight);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_tag_q  <= '0;
            release_word_q <= '0;
            tag_free       <= 1'b0;
        end else begin
            tag_free <= slot_done;
            if (slot_done) begin
                release_word_q <= '0;
                release_tag_q  <= (release_tag_q == 4'(Tags - 1)) ? 4'd0 : release_tag_q + 4'd1;
            end else if (read_issue) begin
                release_word_q <= release_word_q + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------------------

    // Slot t holds word w at address 5 t + w
    logic [5:0]  write_address;
    logic [5:0]  read_address;
    logic [63:0] sram_read_data;
    logic [63:0] read_data_q;

    assign write_address = {word_tag, 2'b00} + {2'b00, word_tag} + {3'd0, word_index_q};
    assign read_address  = {release_tag_q, 2'b00} + {2'b00, release_tag_q} + {3'd0, release_word_q};

    sram_1p_64x64 u_sram (
        .clk        (clk),
        .enable     (word_valid | read_issue),
        .write      (word_valid),
        .address    (word_valid ? write_address : read_address),
        .write_data (word_data),
        .read_data  (sram_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1_q <= 1'b0;
            read_stage2_q <= 1'b0;
        end else begin
            read_stage1_q <= read_issue;
            read_stage2_q <= read_stage1_q;
        end
    end

    always_ff @(posedge clk) begin
        read_meta1_q <= {pass_q[release_tag_q], iter_q[release_tag_q], release_word_q == 3'd4};
        read_meta2_q <= read_meta1_q;
        if (read_stage1_q) begin
            read_data_q <= sram_read_data;
        end
    end

    assign fifo_write = read_stage2_q;
    assign fifo_word  = {read_meta2_q, read_data_q};

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    // Assertions judge nothing before the reset has been seen at a clock edge,
    // because registers start at random values in simulation, nor in test
    // mode, where the chains shift through every register
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen && !test_mode) begin
            assert ((out_valid & (out_valid - 4'd1)) == 4'd0)
            else $error("rob: two engines send result words at once");
            if (word_valid && word_index_q == 3'd0) begin
                assert (!full_q[word_tag] && word_tag < 4'(Tags))
                else $error("rob: burst for slot %0d, which is full or out of range", word_tag);
            end
            assert ((out_grant & ~out_req) == 4'd0)
            else $error("rob: grant to an engine without a request");
        end
    end

endmodule
