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

    input  logic [2:0]        capture,
    input  logic [1:0]        offset,
    output logic [3:0][LIST_W-1:0] intrinsic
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
    // List assembly
    // ==========================================================================

    logic        buffer_late;
    logic [63:0] word;
    logic [191:0] window;
    logic [255:0] span;
    logic [LIST_W-1:0] aligned;

    always_ff @(posedge clk) begin
        buffer_late <= read_buffer;
    end

    assign word = buffer_late ? read_data[1] : read_data[0];
    assign span = {word, window};

    always_ff @(posedge clk) begin
        window <= span[255:64];
    end

    // A variable starts at bit 0, 16, 32 or 48 of its first word
    always_comb begin
        case (offset)
            2'd0:    aligned = span[LIST_W-1:0];
            2'd1:    aligned = span[16 +: LIST_W];
            2'd2:    aligned = span[32 +: LIST_W];
            default: aligned = span[48 +: LIST_W];
        endcase
    end

    logic [2:0][LIST_W-1:0] captured;

    for (genvar j = 0; j < 3; j++) begin : g_capture
        always_ff @(posedge clk) begin
            if (capture[j]) begin
                captured[j] <= aligned;
            end
        end
    end

    // The last variable is taken straight from the window at the slot edge
    assign intrinsic = {aligned, captured};

endmodule
