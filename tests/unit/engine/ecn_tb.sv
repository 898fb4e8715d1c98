// ==============================================================================
// ecn_tb.sv : elementary check node against the model vectors
// ==============================================================================

module ecn_tb;

    import ldpc_pkg::*;

    localparam int MAX_ENTRIES = 4096;

    logic              clk = 1'b0;
    logic              run;
    logic [4:0]        phase;
    logic [LIST_W-1:0] first;
    logic [LIST_W-1:0] second;
    logic [LIST_W-1:0] result;

    logic [3*LIST_W-1:0] vectors [0:MAX_ENTRIES];

    int entries;
    int errors;

    ecn dut (
        .clk    (clk),
        .run    (run),
        .phase  (phase),
        .first  (first),
        .second (second),
        .factor (6'd1),
        .result (result)
    );

    always #5 clk = ~clk;

    initial begin
        $readmemh("tests/cases/units/ecn.hex", vectors);
        entries = int'(vectors[0]);
        errors  = 0;
        run     = 1'b1;

        // Closing phase first, to set the stream positions
        phase  = 5'(SLOT_CYCLES - 1);
        first  = vectors[1][LIST_W-1:0];
        second = vectors[1][2*LIST_W-1:LIST_W];
        @(negedge clk);

        for (int e = 1; e <= entries; e++) begin
            first  = vectors[e][LIST_W-1:0];
            second = vectors[e][2*LIST_W-1:LIST_W];
            for (int p = 0; p < SLOT_CYCLES; p++) begin
                phase = 5'(p);
                #1;
                if (p == SLOT_CYCLES - 1 && result !== vectors[e][3*LIST_W-1:2*LIST_W]) begin
                    errors++;
                    if (errors <= 5) begin
                        $display("entry %0d: got %h expected %h", e - 1, result, vectors[e][3*LIST_W-1:2*LIST_W]);
                    end
                end
                @(negedge clk);
            end
        end

        $display("ecn: %0d entries compared, %0d mismatches", entries, errors);
        if (errors == 0 && entries > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
