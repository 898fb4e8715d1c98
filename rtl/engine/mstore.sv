// ==============================================================================
// mstore.sv : message store, two two-port SRAMs
// ==============================================================================

module mstore
    import ldpc_pkg::*;
(
    input  logic              clk,

    input  logic              read_enable,
    input  logic [1:0][8:0]   read_address,
    input  logic              capture_first,
    output logic [3:0][LIST_W-1:0] message,

    input  logic              write_enable,
    input  logic [1:0][8:0]   write_address,
    input  logic              write_second,
    input  logic [2:0]        write_word,
    input  logic [3:0][LIST_W-1:0] result
);

    // SRAM 0 holds column blocks 0 and 1, SRAM 1 blocks 2 and 3. A variable
    // owns 11 words, the layer 0 message in words 0 to 4 and the layer 1
    // message in words 5 to 9.

    localparam int SPAN_W = 32 * MESSAGE_WORDS;

    for (genvar s = 0; s < 2; s++) begin : g_sram
        logic [31:0]        macro_data;
        logic [31:0]        read_data;
        logic [SPAN_W-33:0] window;
        logic [SPAN_W-1:0]  span;

        logic [LIST_W-1:0]  outgoing;
        logic [SPAN_W-1:0]  placed;
        logic [31:0]        write_data;

        // ======================================================================
        // Write word
        // ======================================================================

        assign outgoing   = write_second ? result[2*s+1] : result[2*s];
        assign placed     = SPAN_W'(outgoing);
        assign write_data = placed[32*write_word +: 32];

        sram_2p_512x32 u_sram (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address[s]),
            .read_data     (macro_data),
            .write_enable  (write_enable),
            .write_address (write_address[s]),
            .write_data    (write_data),
            .write_mask    ({32{1'b1}})
        );

        // ======================================================================
        // Read assembly
        // ======================================================================

        // Output register next to the macro
        always_ff @(posedge clk) begin
            read_data <= macro_data;
        end

        assign span = {read_data, window};

        always_ff @(posedge clk) begin
            window <= span[SPAN_W-1:32];
            if (capture_first) begin
                message[2*s] <= span[LIST_W-1:0];
            end
        end

        // The second message is complete at the slot edge, when the vnu takes it
        assign message[2*s+1] = span[LIST_W-1:0];
    end

endmodule
