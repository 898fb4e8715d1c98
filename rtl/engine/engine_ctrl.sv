// ==============================================================================
// engine_ctrl.sv : check schedule, buffers, credits, result burst
// ==============================================================================

module engine_ctrl
    import ldpc_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,

    input  logic                in_valid,
    input  logic                in_last,
    input  logic                in_abort,
    input  logic [3:0]          in_tag,
    input  logic                out_grant,
    input  logic [4:0]          cfg_iter_cap,

    output logic                istore_write_enable,
    output logic                istore_write_buffer,
    output logic [7:0]          istore_write_address,
    output logic                istore_read_enable,
    output logic                istore_read_buffer,
    output logic [7:0]          istore_read_address,
    output logic [1:0]          istore_read_block,
    output logic                istore_read_last,
    output logic [1:0]          istore_read_offset,
    output logic                istore_read_shared,

    output logic                mstore_read_enable,
    output logic [1:0][8:0]     mstore_read_address,
    output logic                mstore_capture_first,
    output logic                mstore_write_enable,
    output logic [1:0][8:0]     mstore_write_address,
    output logic                mstore_write_second,
    output logic [2:0]          mstore_write_word,

    output logic                run,
    output logic [4:0]          phase,
    output logic                vnu_layer,
    output logic [4:0]          vnu_index,
    output logic                vnu_no_message,
    output logic                decision_layer,
    output logic [4:0]          decision_index,

    output logic                decision_write,
    output logic                decision_write_layer,
    output logic                decision_write_first,
    input  logic                parity_ok,
    input  logic [6*K_VARS-1:0] information,

    output logic                credit_next,
    output logic                out_req_next,
    output logic                out_valid_next,
    output logic                out_last_next,
    output logic [3:0]          out_tag_next,
    output logic [63:0]         out_data_next,
    output logic [4:0]          out_iter_next,
    output logic                out_pass_next,
    output logic                busy_next
);

    // ==========================================================================
    // Graph helpers
    // ==========================================================================

    function automatic logic [4:0] position_of(input logic layer, input logic [4:0] index, input int block);
        logic [5:0] sum;
        sum = {1'b0, index} + 6'(shift_of(int'(layer), block));
        return (sum >= 6'd22) ? 5'(sum - 6'd22) : sum[4:0];
    endfunction

    // Word offset 11 p of the variable at position p of a block
    function automatic logic [7:0] offset_first(input logic layer, input int block);
        return 8'(11 * shift_of(int'(layer), block));
    endfunction

    function automatic logic [7:0] offset_step(input logic [7:0] offset);
        return (offset == 8'(11 * (LIFT - 1))) ? 8'd0 : offset + 8'd11;
    endfunction

    // ==========================================================================
    // Intrinsic stream
    // ==========================================================================

    logic       write_buffer;
    logic [7:0] write_address;
    logic [1:0] buffer_full;
    logic [3:0] buffer_tag [2];
    logic       read_buffer;
    logic       release_buffer;

    assign istore_write_enable  = in_valid && !in_abort;
    assign istore_write_buffer  = write_buffer;
    assign istore_write_address = write_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer  <= 1'b0;
            write_address <= 8'd0;
            buffer_full   <= 2'b00;
            buffer_tag[0] <= 4'd0;
            buffer_tag[1] <= 4'd0;
        end else begin
            if (in_valid && in_abort) begin
                write_address <= 8'd0;
            end else if (in_valid && in_last) begin
                write_address            <= 8'd0;
                buffer_full[write_buffer] <= 1'b1;
                buffer_tag[write_buffer]  <= in_tag;
                write_buffer             <= ~write_buffer;
            end else if (in_valid) begin
                write_address <= write_address + 8'd1;
            end
            if (release_buffer) begin
                buffer_full[read_buffer] <= 1'b0;
            end
        end
    end

    // ==========================================================================
    // Decode sequence
    // ==========================================================================

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        FINISH
    } state_t;

    state_t     state;
    logic [4:0] cap;
    logic [3:0] decode_tag;
    logic [4:0]      stage_valid;
    logic [4:0]      stage_layer;
    logic [4:0][4:0] stage_index;
    logic [4:0][4:0] stage_iteration;
    logic            upcoming_layer;
    logic [4:0]      upcoming_index;
    logic [4:0]      upcoming_iteration;
    logic       iteration_end;
    logic [4:0] iteration_count;
    logic       stop;
    logic       advance;
    logic       start;
    logic       result_full;
    logic [4:0] effective_cap;

    assign run     = (state == DECODE);
    assign advance = run && (phase == 5'(SLOT_CYCLES - 1));
    assign start   = (state == IDLE) && buffer_full[read_buffer];
    assign stop    = run && (phase == 5'd0) && iteration_end &&
                     (parity_ok || iteration_count >= cap);
    assign release_buffer = (state == FINISH) && !result_full;

    always_comb begin
        if (cfg_iter_cap == 5'd0) begin
            effective_cap = 5'd1;
        end else if (cfg_iter_cap > 5'(MAX_ITER)) begin
            effective_cap = 5'(MAX_ITER);
        end else begin
            effective_cap = cfg_iter_cap;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            phase           <= 5'd0;
            read_buffer     <= 1'b0;
            cap             <= 5'd1;
            decode_tag      <= 4'd0;
            upcoming_layer     <= 1'b0;
            upcoming_index     <= 5'd0;
            upcoming_iteration <= 5'd0;
            iteration_end   <= 1'b0;
            iteration_count <= 5'd0;
            stage_valid     <= '0;
            stage_layer     <= '0;
            stage_index     <= '0;
            stage_iteration <= '0;
        end else begin
            case (state)
                // The first check's intrinsic reads start three cycles
                // before its slot, in a lead-in with no stage valid
                IDLE: begin
                    if (start) begin
                        state       <= DECODE;
                        phase       <= 5'(LEAD_PHASE);
                        cap         <= effective_cap;
                        decode_tag  <= buffer_tag[read_buffer];
                        upcoming_layer     <= 1'b0;
                        upcoming_index     <= 5'd0;
                        upcoming_iteration <= 5'd1;
                        stage_valid        <= 5'd0;
                        iteration_end <= 1'b0;
                    end
                end

                DECODE: begin
                    phase <= advance ? 5'd0 : phase + 5'd1;

                    if (advance) begin
                        stage_valid        <= {stage_valid[3:0], 1'b1};
                        stage_layer        <= {stage_layer[3:0], upcoming_layer};
                        stage_index        <= {stage_index[3:0], upcoming_index};
                        stage_iteration    <= {stage_iteration[3:0], upcoming_iteration};
                        if (upcoming_index == 5'(LIFT - 1)) begin
                            upcoming_index <= 5'd0;
                            upcoming_layer <= ~upcoming_layer;
                            if (upcoming_layer) begin
                                upcoming_iteration <= upcoming_iteration + 5'd1;
                            end
                        end else begin
                            upcoming_index <= upcoming_index + 5'd1;
                        end
                        iteration_end   <= stage_valid[4] && stage_layer[4] && (stage_index[4] == 5'(LIFT - 1));
                        iteration_count <= stage_iteration[4];
                    end

                    // Checks of the next iteration already in flight are dropped
                    if (stop) begin
                        state <= FINISH;
                        phase <= 5'd0;
                        stage_valid <= 5'd0;
                    end
                end

                FINISH: begin
                    if (!result_full) begin
                        state       <= IDLE;
                        read_buffer <= ~read_buffer;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ==========================================================================
    // Variable offsets
    // ==========================================================================

    // Offsets of the checks in intrinsic reads (the lead check), in stage 0
    // and in write-back. Within a layer the position of every block steps by
    // one modulo 22 from check to check. The lead check is the upcoming one
    // from the lead phase to the slot edge, then the check in stage 0.
    logic            lead_load;
    logic            lead_layer;
    logic [4:0]      lead_index;
    logic [3:0][7:0] lead_offset;
    logic [3:0][7:0] fetch_offset;
    logic [3:0][7:0] write_offset;

    assign lead_load = start || (run && phase == 5'(LEAD_PHASE - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_layer   <= 1'b0;
            lead_index   <= 5'd0;
            lead_offset  <= '0;
            fetch_offset <= '0;
            write_offset <= '0;
        end else begin
            if (start) begin
                lead_layer <= 1'b0;
                lead_index <= 5'd0;
            end else if (lead_load) begin
                lead_layer <= upcoming_layer;
                lead_index <= upcoming_index;
            end
            for (int j = 0; j < 4; j++) begin
                if (start) begin
                    lead_offset[j] <= offset_first(1'b0, j);
                end else if (lead_load) begin
                    lead_offset[j] <= (upcoming_index == 5'd0) ? offset_first(upcoming_layer, j)
                                                               : offset_step(lead_offset[j]);
                end
                if (advance) begin
                    fetch_offset[j] <= lead_offset[j];
                    write_offset[j] <= (stage_index[3] == 5'd0) ? offset_first(stage_layer[3], j)
                                                                : offset_step(write_offset[j]);
                end
            end
        end
    end

    // Assertions judge nothing before the reset has been seen at a clock edge,
    // because registers start at random values in simulation, nor in test
    // mode, where the chains shift through every register
    bit reset_seen = 1'b0;
    logic judge;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assign judge = reset_seen & ~test_mode;

    always_ff @(posedge clk) begin
        if (judge && run) begin
            for (int j = 0; j < 4; j++) begin
                assert (lead_offset[j] == 8'(11 * position_of(lead_layer, lead_index, j)));
                assert (!stage_valid[0] ||
                        fetch_offset[j] == 8'(11 * position_of(stage_layer[0], stage_index[0], j)));
                assert (!stage_valid[4] ||
                        write_offset[j] == 8'(11 * position_of(stage_layer[4], stage_index[4], j)));
            end
        end
    end

    // ==========================================================================
    // Intrinsic reads, from the lead phase of the slot before stage 0
    // ==========================================================================

    // Consecutive checks of a layer take consecutive variables of a block,
    // which share a word unless the second starts on a word boundary. The
    // shared word is still held in the intrinsic store, so it is not read
    // again, and a check reads at most 14 words. The reads end in the last
    // cycle of the window, so that the last list is complete at the slot edge.
    logic [3:0][9:0] lead_bit16;
    logic [3:0][7:0] lead_word;
    logic [3:0][2:0] lead_count;
    logic [3:0]      lead_shared;
    logic [3:0]      lead_total;
    logic [3:0]      fetch_cycle;
    logic            read_start;
    logic            read_active;
    logic            read_last;
    logic [1:0]      read_block;
    logic [1:0]      read_word;
    logic            reading;

    always_comb begin
        lead_total = 4'd0;
        for (int j = 0; j < 4; j++) begin
            lead_bit16[j]  = 10'(lead_offset[j]) + 10'(11 * LIFT * j);
            lead_shared[j] = (lead_index != 5'd0) && (lead_offset[j] != 8'd0) &&
                             (lead_bit16[j][1:0] != 2'd0);
            lead_word[j]   = lead_bit16[j][9:2] + 8'(lead_shared[j]);
            lead_count[j]  = ((lead_bit16[j][1:0] == 2'd2 || lead_bit16[j][1:0] == 2'd3) ? 3'd4 : 3'd3) -
                             3'(lead_shared[j]);
            lead_total     = lead_total + 4'(lead_count[j]);
        end
    end

    assign read_start  = !reading && (fetch_cycle == 4'(SLOT_CYCLES) - lead_total);
    assign read_active = run && (reading || read_start);
    assign read_last   = (3'(read_word) == lead_count[read_block] - 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_cycle <= 4'd0;
            read_block  <= 2'd0;
            read_word   <= 2'd0;
            reading     <= 1'b0;
        end else if (lead_load) begin
            fetch_cycle <= 4'd0;
            read_block  <= 2'd0;
            read_word   <= 2'd0;
            reading     <= 1'b0;
        end else if (run) begin
            fetch_cycle <= fetch_cycle + 4'd1;
            if (read_active) begin
                if (read_last) begin
                    read_block <= read_block + 2'd1;
                    read_word  <= 2'd0;
                    reading    <= (read_block != 2'd3);
                end else begin
                    read_word <= read_word + 2'd1;
                    reading   <= 1'b1;
                end
            end
        end
    end

    assign istore_read_enable  = read_active;
    assign istore_read_buffer  = read_buffer;
    assign istore_read_address = lead_word[read_block] + 8'(read_word);
    assign istore_read_block   = read_block;
    assign istore_read_last    = read_last;
    assign istore_read_offset  = lead_bit16[read_block][1:0];
    assign istore_read_shared  = lead_shared[read_block];

    // The last read of every check is block 3's last word, in the last cycle
    // of the window
    always_ff @(posedge clk) begin
        if (judge && run && phase == 5'(LEAD_PHASE - 1)) begin
            assert (read_active && read_block == 2'd3 && read_last);
        end
    end

    // ==========================================================================
    // Message reads, stage 0
    // ==========================================================================

    logic [3:0][9:0] fetch_bit16;
    logic [3:0][8:0] fetch_message;
    logic       fetch_messages;
    logic [4:0] read_slot;
    logic       read_second;
    logic [2:0] message_word;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            fetch_bit16[j]   = 10'(fetch_offset[j]) + 10'(11 * LIFT * j);
            fetch_message[j] = 9'(fetch_offset[j]) + 9'(11 * LIFT * (j % 2)) +
                               (stage_layer[0] ? 9'd0 : 9'd5);
        end
    end

    assign fetch_messages = !(stage_layer[0] == 1'b0 && stage_iteration[0] == 5'd1);

    // Messages are read in phases 2 to 11, so the second one of each SRAM is
    // complete at the slot edge and goes to the vnu without a capture register
    assign read_slot    = phase - 5'd2;
    assign read_second  = (read_slot >= 5'(MESSAGE_WORDS));
    assign message_word = read_second ? 3'(read_slot - 5'(MESSAGE_WORDS)) : read_slot[2:0];

    assign mstore_read_enable     = run && stage_valid[0] && fetch_messages && (phase >= 5'd2) &&
                                    (phase < 5'(2 + 2 * MESSAGE_WORDS));
    assign mstore_read_address[0] = (read_second ? fetch_message[1] : fetch_message[0]) + 9'(message_word);
    assign mstore_read_address[1] = (read_second ? fetch_message[3] : fetch_message[2]) + 9'(message_word);
    assign mstore_capture_first   = (phase == 5'(MESSAGE_WORDS + 3));

    // ==========================================================================
    // Unit controls
    // ==========================================================================

    assign vnu_layer      = stage_layer[1];
    assign vnu_index      = stage_index[1];
    assign vnu_no_message = (stage_layer[1] == 1'b0) && (stage_iteration[1] == 5'd1);
    assign decision_layer = stage_layer[3];
    assign decision_index = stage_index[3];

    // ==========================================================================
    // Write-back, stage 4
    // ==========================================================================

    logic [3:0][8:0] write_message;
    logic [4:0] write_slot;
    logic       write_second;
    logic [2:0] write_word;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            write_message[j] = 9'(write_offset[j]) + 9'(11 * LIFT * (j % 2)) +
                               (stage_layer[4] ? 9'd5 : 9'd0);
        end
    end

    assign write_slot   = phase - 5'd1;
    assign write_second = (write_slot >= 5'(MESSAGE_WORDS));
    assign write_word   = write_second ? 3'(write_slot - 5'(MESSAGE_WORDS)) : write_slot[2:0];

    assign mstore_write_enable     = run && stage_valid[4] && (phase >= 5'd1) &&
                                     (phase <= 5'(2 * MESSAGE_WORDS));
    assign mstore_write_address[0] = (write_second ? write_message[1] : write_message[0]) + 9'(write_word);
    assign mstore_write_address[1] = (write_second ? write_message[3] : write_message[2]) + 9'(write_word);
    assign mstore_write_second     = write_second;
    assign mstore_write_word       = write_word;

    // The decision has looked up all NM pairs by this phase
    assign decision_write       = run && stage_valid[4] && (phase == 5'(PAIRS));
    assign decision_write_layer = stage_layer[4];
    assign decision_write_first = (stage_index[4] == 5'd0);

    // A check reads no message that a check still in flight will write
    always_ff @(posedge clk) begin
        if (judge && run && phase == 5'd0 && stage_valid[0] && fetch_messages) begin
            for (int s = 1; s < 5; s++) begin
                if (stage_valid[s] && stage_layer[s] != stage_layer[0]) begin
                    for (int j = 0; j < 4; j++) begin
                        assert (position_of(stage_layer[s], stage_index[s], j) !=
                                position_of(stage_layer[0], stage_index[0], j));
                    end
                end
            end
        end
    end

    // ==========================================================================
    // Result buffer and burst
    // ==========================================================================

    logic [6*K_VARS-1:0] result_symbols;
    logic [4:0]          result_iteration;
    logic                result_pass;
    logic [3:0]          result_tag;
    logic                sending;
    logic [2:0]          send_word;
    logic                take;
    logic [2:0]          word_index;
    logic                result_pass_next;

    assign take       = out_grant && result_full && !sending;
    assign word_index = sending ? send_word : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_full      <= 1'b0;
            result_iteration <= 5'd0;
            result_pass      <= 1'b0;
            result_tag       <= 4'd0;
            sending          <= 1'b0;
            send_word        <= 3'd0;
            result_pass_next <= 1'b0;
        end else begin
            if (stop) begin
                result_pass_next <= parity_ok;
            end
            if (release_buffer) begin
                result_full      <= 1'b1;
                result_iteration <= iteration_count;
                result_pass      <= result_pass_next;
                result_tag       <= decode_tag;
            end
            if (take) begin
                sending   <= 1'b1;
                send_word <= 3'd1;
            end else if (sending) begin
                if (send_word == 3'd4) begin
                    sending     <= 1'b0;
                    result_full <= 1'b0;
                end else begin
                    send_word <= send_word + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (release_buffer) begin
            result_symbols <= information;
        end
    end

    logic [299:0] result_padded;

    assign result_padded = {36'd0, result_symbols};
    assign out_data_next = out_valid_next ? {4'd0, result_padded[60*word_index +: 60]} : 64'd0;

    assign out_valid_next = take || sending;
    assign out_last_next  = sending && (send_word == 3'd4);
    assign out_tag_next   = out_valid_next ? result_tag : 4'd0;
    assign out_iter_next  = out_valid_next ? result_iteration : 5'd0;
    assign out_pass_next  = out_valid_next && result_pass;
    assign out_req_next   = result_full && !sending && !out_grant;

    // ==========================================================================
    // Credits and status
    // ==========================================================================

    logic [1:0] credit_pending;
    logic       credit_pulse;
    logic       credit_gap;
    logic [1:0] credit_add;

    // Pulses are kept one cycle apart so that each is seen as one credit
    assign credit_pulse = (credit_pending != 2'd0) && !credit_gap;
    assign credit_add   = 2'(in_valid && in_abort) + 2'(release_buffer);
    assign credit_next  = credit_pulse;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_pending <= 2'd0;
            credit_gap     <= 1'b0;
        end else begin
            credit_pending <= credit_pending + credit_add - 2'(credit_pulse);
            credit_gap     <= credit_pulse;
        end
    end

    assign busy_next = (|buffer_full) || (write_address != 8'd0) || (state != IDLE) ||
                       result_full || (credit_pending != 2'd0);

    // An intrinsic buffer is written only while free, never while it is decoded
    always_ff @(posedge clk) begin
        if (judge && istore_write_enable && istore_read_enable) begin
            assert (istore_write_buffer != istore_read_buffer);
        end
    end

    // A message SRAM never reads and writes one address in a cycle
    always_ff @(posedge clk) begin
        if (judge && mstore_read_enable && mstore_write_enable) begin
            for (int s = 0; s < 2; s++) begin
                assert (mstore_read_address[s] != mstore_write_address[s]);
            end
        end
    end

endmodule
