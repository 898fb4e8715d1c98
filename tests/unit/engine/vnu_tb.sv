// ==============================================================================
// vnu_tb.sv : variable-node update against the model vectors
// ==============================================================================

module vnu_tb;

    import ldpc_pkg::*;

    localparam int MAX_ENTRIES = 4096;

    logic              clk = 1'b0;
    logic              run;
    logic [4:0]        phase;
    logic              no_message;
    logic [INTRINSIC_W-1:0] intrinsic_in;
    logic [LIST_W-1:0] message_in;
    logic [LIST_W-1:0] u_out;

    // {first pass, expected, message, intrinsic}, padded to whole hex digits
    localparam int MESSAGE_AT  = INTRINSIC_W;
    localparam int EXPECTED_AT = INTRINSIC_W + LIST_W;
    localparam int FLAG_AT     = INTRINSIC_W + 2 * LIST_W;

    logic [FLAG_AT+3:0] vectors [0:MAX_ENTRIES];

    int entries;
    int errors;
    int first_passes;

    // Block 0 of layer 0, check 8, has coefficient 1, so the output is the model's vnu()
    vnu #(.BLOCK(0)) dut (
        .clk          (clk),
        .run          (run),
        .phase        (phase),
        .layer        (1'b0),
        .index        (5'd8),
        .no_message   (no_message),
        .intrinsic_in (intrinsic_in),
        .message_in   (message_in),
        .u_out        (u_out)
    );

    always #5 clk = ~clk;

    task automatic present(input int e);
        intrinsic_in = vectors[e][INTRINSIC_W-1:0];
        message_in   = vectors[e][MESSAGE_AT +: LIST_W];
    endtask

    initial begin
        $readmemh("tests/cases/units/vnu.hex", vectors);
        entries      = int'(vectors[0]);
        errors       = 0;
        first_passes = 0;
        run          = 1'b1;
        no_message   = 1'b0;

        phase = 5'(SLOT_CYCLES - 1);
        present(1);
        @(negedge clk);

        for (int e = 1; e <= entries; e++) begin
            no_message = vectors[e][FLAG_AT];
            if (no_message) begin
                first_passes++;
            end
            for (int p = 0; p < SLOT_CYCLES; p++) begin
                phase = 5'(p);
                if (p == SLOT_CYCLES - 1 && e < entries) begin
                    present(e + 1);
                end
                @(negedge clk);
            end
            if (u_out !== vectors[e][EXPECTED_AT +: LIST_W]) begin
                errors++;
                if (errors <= 5) begin
                    $display("entry %0d: got %h expected %h", e - 1, u_out, vectors[e][EXPECTED_AT +: LIST_W]);
                end
            end
        end

        $display("vnu: %0d entries compared (%0d first pass), %0d mismatches", entries, first_passes, errors);
        if (errors == 0 && entries > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
