// ==============================================================================
// istore.sv : intrinsic store, two buffers and list assembly
// ==============================================================================

module istore
    import ldpc_pkg::*;
(
    input  logic              clk,

    input  logic              write_enable,
    input  logic              write_buffer,
    input  logic [7:0]        write_address,
    input  logic [63:0]       write_data,

    input  logic              read_enable,
    input  logic              read_buffer,
    input  logic [7:0]        read_address,
    input  logic [1:0]        read_block,
    input  logic              read_last,
    input  logic [1:0]        read_offset,
    input  logic              read_shared,

    output logic [3:0][INTRINSIC_W-1:0] intrinsic
);

    // ==========================================================================
    // Buffers
    // ==========================================================================

    logic [1:0][63:0] macro_data;
    logic [1:0][63:0] read_data;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic       select_write;
        logic       select_read;
        logic [7:0] address;

        assign select_write = write_enable && (write_buffer == 1'(b));
        assign select_read  = read_enable && (read_buffer == 1'(b));
        assign address      = select_write ? write_address : read_address;

        sram_1p_256x64 u_sram (
            .clk        (clk),
            .enable     (select_write || select_read),
            .write      (select_write),
            .read       (select_read),
            .address    (address),
            .write_data (write_data),
            .write_mask ({64{1'b1}}),
            .read_data  (macro_data[b])
        );

        // Output register next to the macro
        always_ff @(posedge clk) begin
            read_data[b] <= macro_data[b];
        end
    end

    // ==========================================================================
    // Read tags
    // ==========================================================================

    // A word leaves the output register two cycles after its read
    logic [1:0]      tag_valid;
    logic [1:0][1:0] tag_block;
    logic [1:0]      tag_last;
    logic [1:0][1:0] tag_offset;
    logic [1:0]      tag_shared;
    logic            buffer_late;
    logic [63:0]     word;

    always_ff @(posedge clk) begin
        tag_valid   <= {tag_valid[0], read_enable};
        tag_block   <= {tag_block[0], read_block};
        tag_last    <= {tag_last[0], read_last};
        tag_offset  <= {tag_offset[0], read_offset};
        tag_shared  <= {tag_shared[0], read_shared};
        buffer_late <= read_buffer;
    end

    assign word = buffer_late ? read_data[1] : read_data[0];

    // ==========================================================================
    // List assembly
    // ==========================================================================

    logic [191:0]     window;
    logic [3:0][63:16] tail;
    logic [255:0]     span;
    logic [INTRINSIC_W-1:0] aligned;

    always_ff @(posedge clk) begin
        if (tag_valid[1]) begin
            window <= {word, window[191:64]};
        end
    end

    // The part of each block's last word beyond its variable starts the
    // block's next variable. Only a variable that starts at bit 16 or later
    // of a word shares it, so the low 16 bits are never needed.
    for (genvar j = 0; j < 4; j++) begin : g_tail
        always_ff @(posedge clk) begin
            if (tag_valid[1] && tag_last[1] && tag_block[1] == 2'(j)) begin
                tail[j] <= word[63:16];
            end
        end
    end

    // The newest word ends the variable. A shared first word is the tail of
    // the block's previous variable instead of the oldest word in the window.
    always_comb begin
        span = {word, window};
        if (tag_shared[1]) begin
            if (tag_offset[1] == 2'd1) begin
                span[127:80] = tail[tag_block[1]];
            end else begin
                span[63:16] = tail[tag_block[1]];
            end
        end
    end

    // A variable starts 0, 16, 32 or 48 bits into its first word and spans
    // 3, 3, 4 or 4 words
    always_comb begin
        case (tag_offset[1])
            2'd0:    aligned = span[64 +: INTRINSIC_W];
            2'd1:    aligned = span[80 +: INTRINSIC_W];
            2'd2:    aligned = span[32 +: INTRINSIC_W];
            default: aligned = span[48 +: INTRINSIC_W];
        endcase
    end

    logic [2:0][INTRINSIC_W-1:0] captured;

    for (genvar j = 0; j < 3; j++) begin : g_capture
        always_ff @(posedge clk) begin
            if (tag_valid[1] && tag_last[1] && tag_block[1] == 2'(j)) begin
                captured[j] <= aligned;
            end
        end
    end

    // Block 3's last word arrives in phase 13, so its list is taken straight
    // from the window at the slot edge
    assign intrinsic = {aligned, captured};

endmodule
