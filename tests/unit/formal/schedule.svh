// ==============================================================================
// schedule.svh : check schedule invariants of engine_ctrl, on the a_ probes
// ==============================================================================

    function automatic logic [7:0] offset_of(input logic layer, input logic [4:0] index, input int block);
        logic [5:0] sum;
        sum = {1'b0, index} + 6'(shift_of(int'(layer), block));
        return 8'(11 * ((sum >= 6'd22) ? sum - 6'd22 : sum));
    endfunction

    logic [4:0]      stage_index [5];
    logic [4:0]      stage_iteration [5];
    logic [3:0][7:0] fetch_offset;
    logic [3:0][7:0] write_offset;

    for (genvar s = 0; s < 5; s++) begin : g_stage
        assign stage_index[s]     = a_probe_stage_index[5*s +: 5];
        assign stage_iteration[s] = a_probe_stage_iteration[5*s +: 5];
    end

    assign fetch_offset = a_probe_fetch_offset;
    assign write_offset = a_probe_write_offset;

    // Slots since the decode started, held at 63
    logic [5:0] decode_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_slot <= 6'd0;
        end else if (a_probe_start) begin
            decode_slot <= 6'd0;
        end else if (a_run && a_phase == 5'd17 && decode_slot != 6'd63) begin
            decode_slot <= decode_slot + 6'd1;
        end
    end

    // Slot sequence, as the vnu and ecn runs take it
    logic       have_previous = 1'b0;
    logic       previous_run;
    logic [4:0] previous_phase;

    always_ff @(posedge clk) begin
        have_previous  <= 1'b1;
        previous_run   <= a_run;
        previous_phase <= a_phase;
    end

    always_comb begin
        if (have_previous && rst_n) begin
            if (previous_run && a_run) begin
                assert (a_phase == ((previous_phase == 5'd17) ? 5'd0 : previous_phase + 5'd1));
            end
            if (previous_run != a_run) begin
                assert (previous_phase == 5'd0 && a_phase == 5'd0);
            end
        end
    end

    // Phase and state
    always_comb assert (a_phase <= 5'd17);
    always_comb assert (a_probe_state != 2'd3);
    always_comb assert (a_run || a_phase == 5'd0);
    always_comb assert (a_run ? a_probe_stage_valid[0] : a_probe_stage_valid == 5'd0);
    always_comb assert (a_run || a_probe_stage_layer == 5'd0);
    always_comb assert (!a_probe_sending || a_probe_result_full);
    always_comb assert (a_probe_stage_valid inside {5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111, 5'b11111});

    // Consecutive checks in consecutive stages, first iteration while filling
    for (genvar s = 0; s < 4; s++) begin : g_order
        always_comb begin
            if (a_probe_stage_valid[s+1]) begin
                if (stage_index[s+1] == 5'd21) begin
                    assert (stage_index[s] == 5'd0 && a_probe_stage_layer[s] != a_probe_stage_layer[s+1]);
                    assert (stage_iteration[s] == stage_iteration[s+1] + 5'(a_probe_stage_layer[s+1]));
                end else begin
                    assert (stage_index[s] == stage_index[s+1] + 5'd1 && a_probe_stage_layer[s] == a_probe_stage_layer[s+1]);
                    assert (stage_iteration[s] == stage_iteration[s+1]);
                end
            end
        end
    end

    always_comb begin
        if (a_run) begin
            if (stage_index[0] == 5'd21) begin
                assert (a_probe_upcoming_index == 5'd0 && a_probe_upcoming_layer != a_probe_stage_layer[0]);
                assert (a_probe_upcoming_iteration == stage_iteration[0] + 5'(a_probe_stage_layer[0]));
            end else begin
                assert (a_probe_upcoming_index == stage_index[0] + 5'd1 && a_probe_upcoming_layer == a_probe_stage_layer[0]);
                assert (a_probe_upcoming_iteration == stage_iteration[0]);
            end
            assert (stage_index[0] <= 5'd21);
        end
        if (a_run && decode_slot < 6'd44) begin
            assert (a_probe_stage_layer[0] == (decode_slot >= 6'd22) && stage_iteration[0] == 5'd1);
            assert (6'(stage_index[0]) == ((decode_slot >= 6'd22) ? decode_slot - 6'd22 : decode_slot));
        end
        if (a_run) begin
            assert (a_probe_stage_valid == ((decode_slot >= 6'd4) ? 5'b11111 : 5'((6'd2 << decode_slot) - 6'd1)));
        end
        if (a_run && a_probe_stage_valid != 5'b11111) begin
            assert (a_probe_stage_layer == 5'd0);
        end
        if (a_run && a_probe_iteration_end) begin
            assert (decode_slot >= 6'd44);
        end
        if (a_run && a_probe_iteration_end) begin
            assert (a_probe_stage_valid[4] && !a_probe_stage_layer[4] && stage_index[4] == 5'd0);
        end
    end

    // Offsets follow the stages (the RTL's own assertions, here on probes)
    for (genvar j = 0; j < 4; j++) begin : g_offset
        always_comb begin
            assert (write_offset[j] <= 8'd231 && write_offset[j] % 8'd11 == 8'd0);
            assert (fetch_offset[j] <= 8'd231 && fetch_offset[j] % 8'd11 == 8'd0);
            if (a_run) begin
                assert (fetch_offset[j] == offset_of(a_probe_stage_layer[0], stage_index[0], j));
            end
            if (a_run && a_probe_stage_valid[4]) begin
                assert (write_offset[j] == offset_of(a_probe_stage_layer[4], stage_index[4], j));
            end
        end
    end
