// ==============================================================================
// decision_tb.sv : decision unit against the model vectors
// ==============================================================================

module decision_tb;

    import ldpc_pkg::*;

    localparam int MAX_ENTRIES = 4096;

    logic              clk = 1'b0;
    logic              run;
    logic [4:0]        phase;
    logic [LIST_W-1:0] u_in;
    logic [LIST_W-1:0] o_in;
    logic [LIST_W-1:0] message;
    logic [5:0]        symbol;
    logic [5:0]        check_symbol;

    logic [2*LIST_W+7:0] vectors [0:MAX_ENTRIES];

    int entries;
    int errors;

    // Block 0 of layer 0, check 8, has coefficient 1, so the check's domain is kept
    decision #(.BLOCK(0)) dut (
        .clk          (clk),
        .run          (run),
        .phase        (phase),
        .layer_in     (1'b0),
        .index_in     (5'd8),
        .u_in         (u_in),
        .o_in         (o_in),
        .message      (message),
        .symbol       (symbol),
        .check_symbol (check_symbol)
    );

    always #5 clk = ~clk;

    initial begin
        $readmemh("tests/cases/units/decide.hex", vectors);
        entries = int'(vectors[0]);
        errors  = 0;
        run     = 1'b1;

        for (int e = 1; e <= entries; e++) begin
            phase = 5'(SLOT_CYCLES - 1);
            u_in  = vectors[e][LIST_W-1:0];
            o_in  = vectors[e][2*LIST_W-1:LIST_W];
            @(negedge clk);
            for (int p = 0; p < SLOT_CYCLES - 1; p++) begin
                phase = 5'(p);
                @(negedge clk);
            end
            if (symbol !== vectors[e][2*LIST_W+5:2*LIST_W] || check_symbol !== symbol || message !== o_in) begin
                errors++;
                if (errors <= 5) begin
                    $display("entry %0d: got %h expected %h", e - 1, symbol, vectors[e][2*LIST_W+5:2*LIST_W]);
                end
            end
        end

        $display("decision: %0d entries compared, %0d mismatches", entries, errors);
        if (errors == 0 && entries > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
