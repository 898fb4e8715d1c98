// ==============================================================================
// cnu_tb.sv : check-node unit against the model vectors
// ==============================================================================

module cnu_tb;

    import ldpc_pkg::*;

    localparam int MAX_ENTRIES = 4096;

    logic                clk = 1'b0;
    logic                run;
    logic [4:0]          phase;
    logic [4*LIST_W-1:0] u_in;
    logic [4*LIST_W-1:0] u_hold;
    logic [4*LIST_W-1:0] o_result;

    logic [8*LIST_W-1:0] vectors [0:MAX_ENTRIES];

    int entries;
    int errors;

    cnu dut (
        .clk      (clk),
        .run      (run),
        .phase    (phase),
        .u_in     (u_in),
        .o_factor ({4{6'd1}}),
        .u_hold   (u_hold),
        .o_result (o_result)
    );

    always #5 clk = ~clk;

    // Inputs of entry e are held in slot e, its outputs close in slot e + 1
    initial begin
        $readmemh("tests/cases/units/check.hex", vectors);
        entries = int'(vectors[0]);
        errors  = 0;
        run     = 1'b1;

        phase = 5'(SLOT_CYCLES - 1);
        u_in  = vectors[1][4*LIST_W-1:0];
        @(negedge clk);

        for (int slot = 1; slot <= entries + 1; slot++) begin
            if (slot <= entries) begin
                u_in = vectors[slot][4*LIST_W-1:0];
            end
            for (int p = 0; p < SLOT_CYCLES; p++) begin
                phase = 5'(p);
                #1;
                if (p == SLOT_CYCLES - 1 && slot > 1) begin
                    if (o_result !== vectors[slot-1][8*LIST_W-1:4*LIST_W]) begin
                        errors++;
                        if (errors <= 5) begin
                            $display("entry %0d: got %h expected %h", slot - 2, o_result,
                                     vectors[slot-1][8*LIST_W-1:4*LIST_W]);
                        end
                    end
                end
                @(negedge clk);
            end
        end

        $display("cnu: %0d entries compared, %0d mismatches", entries, errors);
        if (errors == 0 && entries > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
