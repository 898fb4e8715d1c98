// ==============================================================================
// dispatch.sv : tags, engine credits and intrinsic word streams
// ==============================================================================

module dispatch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Intake
    input  logic         codeword_start,
    input  logic         codeword_error,
    input  logic         boundary_next,
    input  logic         list_valid,
    input  logic         list_last,
    input  logic         list_abort,
    input  logic [175:0] list_data,
    input  logic         iter_cap_valid,
    output logic         llr_ready,

    // Reorder buffer
    input  logic         tag_free,

    // Engine lanes
    input  logic [3:0]   in_credit,
    output logic [3:0]   in_valid,
    output logic         in_last,
    output logic         in_abort,
    output logic [3:0]   in_tag,
    output logic [63:0]  in_data
);

    localparam int Tags = 12;

    // ------------------------------------------------------------------------------
    // Engine choice
    // ------------------------------------------------------------------------------

    // An idle engine (two credits) first, else the lowest with one
    logic [3:0][1:0] credit_q;
    logic [3:0][1:0] credit_next;
    logic [1:0]      chosen;
    logic            credit_free_next;

    always_comb begin
        chosen = 2'd0;
        for (int engine = 3; engine >= 0; engine--) begin
            if (credit_q[engine] != 2'd0) begin
                chosen = 2'(engine);
            end
        end
        for (int engine = 3; engine >= 0; engine--) begin
            if (credit_q[engine] == 2'd2) begin
                chosen = 2'(engine);
            end
        end
    end

    always_comb begin
        credit_free_next = 1'b0;
        for (int engine = 0; engine < 4; engine++) begin
            credit_next[engine] = credit_q[engine] + {1'b0, in_credit[engine]}
                                - {1'b0, codeword_start & (chosen == 2'(engine))};
            credit_free_next = credit_free_next | (credit_next[engine] != 2'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= {4{2'd2}};
        end else begin
            credit_q <= credit_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------------

    // Slots are freed in tag order, so the tags in use are a run that ends just
    // below next_tag_q. A frame error returns the newest one.
    logic [3:0] next_tag_q;
    logic [3:0] next_tag_d;
    logic [3:0] tags_used_q;
    logic [3:0] tags_used_d;
    logic       tag_taken;
    logic       tag_returned;

    assign tag_taken    = codeword_start & ~codeword_error;
    assign tag_returned = codeword_error & ~codeword_start;

    always_comb begin
        next_tag_d  = next_tag_q;
        tags_used_d = tags_used_q - {3'd0, tag_free};
        if (tag_taken) begin
            next_tag_d  = (next_tag_q == 4'(Tags - 1)) ? 4'd0 : next_tag_q + 4'd1;
            tags_used_d = tags_used_d + 4'd1;
        end else if (tag_returned) begin
            next_tag_d  = (next_tag_q == 4'd0) ? 4'(Tags - 1) : next_tag_q - 4'd1;
            tags_used_d = tags_used_d - 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_tag_q  <= '0;
            tags_used_q <= '0;
        end else begin
            next_tag_q  <= next_tag_d;
            tags_used_q <= tags_used_d;
        end
    end

    // ------------------------------------------------------------------------------
    // LLR ready
    // ------------------------------------------------------------------------------

    // Within a codeword ready stays high. At a boundary it needs a free slot and
    // a free engine buffer, counted after this cycle's changes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_ready <= 1'b0;
        end else begin
            llr_ready <= iter_cap_valid
                       & (~boundary_next | ((tags_used_d != 4'(Tags)) & credit_free_next));
        end
    end

    // ------------------------------------------------------------------------------
    // Started codewords
    // ------------------------------------------------------------------------------

    // Engine and tag of each codeword from its first beat until its stream ends.
    // Every started codeword holds a credit, so eight entries always suffice.
    logic [7:0][5:0] started_q;
    logic [2:0]      started_write_q;
    logic [2:0]      started_read_q;
    logic [1:0]      head_engine;
    logic [3:0]      head_tag;
    logic            stream_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_write_q <= '0;
            started_read_q  <= '0;
        end else begin
            if (codeword_start) begin
                started_write_q <= started_write_q + 3'd1;
            end
            if (stream_end) begin
                started_read_q <= started_read_q + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (codeword_start) begin
            started_q[started_write_q] <= {chosen, next_tag_q};
        end
    end

    assign {head_engine, head_tag} = started_q[started_read_q];

    // ------------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------------

    // A list lands on a residue of 0, 16, 32 or 48 bits and leaves two or three
    // words, which drain before the next list can arrive four beats later.
    logic [223:0] pack_q;
    logic [3:0]   pack_units_q;
    logic         head_done_q;
    logic [2:0]   aborts_q;
    logic         emit_word;
    logic         emit_last;
    logic         emit_abort;
    logic         abort_head;
    logic [223:0] pack_landed;

    assign emit_word  = (pack_units_q >= 4'd4);
    assign emit_last  = emit_word & head_done_q & (pack_units_q == 4'd4);
    assign emit_abort = ~emit_word & (aborts_q != 3'd0);
    assign stream_end = emit_last | emit_abort;

    // A marker meets the head stream unless the head has all its lists or an
    // earlier abort still waits
    assign abort_head = list_abort & ~head_done_q & (aborts_q == 3'd0);

    always_comb begin
        pack_landed = '0;
        case (pack_units_q[1:0])
            2'd0: pack_landed = {48'd0, list_data};
            2'd1: pack_landed = {32'd0, list_data, pack_q[15:0]};
            2'd2: pack_landed = {16'd0, list_data, pack_q[31:0]};
            2'd3: pack_landed = {list_data, pack_q[47:0]};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_units_q <= '0;
            head_done_q  <= 1'b0;
            aborts_q     <= '0;
        end else begin
            if (list_valid) begin
                pack_units_q <= {2'b00, pack_units_q[1:0]} + 4'd11;
                head_done_q  <= list_last;
            end else if (abort_head) begin
                pack_units_q <= '0;
            end else if (emit_word) begin
                pack_units_q <= pack_units_q - 4'd4;
                if (emit_last) begin
                    head_done_q <= 1'b0;
                end
            end
            aborts_q <= aborts_q + {2'b00, list_abort} - {2'b00, emit_abort};
        end
    end

    always_ff @(posedge clk) begin
        if (list_valid) begin
            pack_q <= pack_landed;
        end else if (emit_word) begin
            pack_q <= {64'd0, pack_q[223:64]};
        end
    end

    // ------------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= '0;
        end else begin
            in_valid <= (emit_word | emit_abort) ? 4'(1 << head_engine) : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (emit_word | emit_abort) begin
            in_last  <= emit_last;
            in_abort <= emit_abort;
            in_tag   <= head_tag;
            in_data  <= pack_q[63:0];
        end
    end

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
            if (list_valid) begin
                assert (!emit_word && aborts_q == 3'd0)
                else $error("dispatch: list arrived while words or aborts were pending");
            end
            if (codeword_start) begin
                assert (credit_q[chosen] != 2'd0 && tags_used_q != 4'(Tags))
                else $error("dispatch: codeword started without a credit or a free tag");
            end
            for (int engine = 0; engine < 4; engine++) begin
                assert (!(in_credit[engine] && credit_q[engine] == 2'd2))
                else $error("dispatch: engine %0d returned a credit it did not hold", engine);
            end
        end
    end

endmodule
