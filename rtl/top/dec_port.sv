// ==============================================================================
// dec_port.sv : decoded port FIFO and output register
// ==============================================================================

module dec_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Reorder buffer
    input  logic        write,
    input  logic [70:0] word,
    output logic [2:0]  free,

    // Decoded port
    input  logic        dec_ready,
    output logic        dec_valid,
    output logic        dec_last,
    output logic [63:0] dec_data,
    output logic [4:0]  dec_iter,
    output logic        dec_pass
);

    // Five stored words and the output register make six entries
    localparam int Depth = 5;

    logic [Depth-1:0][70:0] store_q;
    logic [2:0]             store_count_q;
    logic [2:0]             store_read_q;
    logic [2:0]             store_write_q;
    logic                   output_free;
    logic                   take_stored;
    logic                   take_direct;
    logic                   store_push;

    function automatic logic [2:0] wrap_next(input logic [2:0] pointer);
        return (pointer == 3'(Depth - 1)) ? 3'd0 : pointer + 3'd1;
    endfunction

    // The output register loads when it is empty or its word is taken now
    assign output_free = ~dec_valid | dec_ready;
    assign take_stored = output_free & (store_count_q != 3'd0);
    assign take_direct = output_free & (store_count_q == 3'd0) & write;
    assign store_push  = write & ~take_direct;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_count_q <= '0;
            store_read_q  <= '0;
            store_write_q <= '0;
            dec_valid     <= 1'b0;
        end else begin
            if (store_push) begin
                store_write_q <= wrap_next(store_write_q);
            end
            if (take_stored) begin
                store_read_q <= wrap_next(store_read_q);
            end
            store_count_q <= store_count_q + {2'b00, store_push} - {2'b00, take_stored};
            if (output_free) begin
                dec_valid <= take_stored | take_direct;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (store_push) begin
            store_q[store_write_q] <= word;
        end
        if (take_stored) begin
            {dec_pass, dec_iter, dec_last, dec_data} <= store_q[store_read_q];
        end else if (take_direct) begin
            {dec_pass, dec_iter, dec_last, dec_data} <= word;
        end
    end

    assign free = 3'(Depth + 1) - store_count_q - {2'b00, dec_valid};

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
            assert (!(store_push && store_count_q == 3'(Depth)))
            else $error("dec_port: FIFO overflow");
        end
    end

endmodule
