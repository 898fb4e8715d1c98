// ==============================================================================
// scan_stream.sv : scan shift stimulus and chain output check
// ==============================================================================

`timescale 1ns / 1ps

module scan_stream #(
    parameter int  Chains = 2,
    parameter real Period = 40.0
) (
    output logic              clk,
    output logic [Chains-1:0] scan_in,
    input  logic [Chains-1:0] scan_out
);

    localparam int PatternBits = 64;
    localparam int TailBits    = 16;
    localparam int ShownErrors = 4;

    int length   [Chains];
    int inverted [Chains];
    int checked  [Chains];
    int errors   [Chains];

    // Pattern of one chain
    // A walking 1 at a place of its own, alternating bits, pairs, and the
    // chain number, so that exchanged or shortened chains show.
    function automatic logic stream_bit(int chain, int cycle);
        if (cycle < 16) begin
            return logic'(cycle == chain + 1);
        end
        if (cycle < 32) begin
            return logic'((cycle + chain) % 2);
        end
        if (cycle < 48) begin
            return logic'((cycle / 2 + chain) % 2);
        end
        if (cycle < PatternBits) begin
            return logic'((chain >> (cycle % 4)) % 2);
        end
        return 1'b0;
    endfunction

    int     file;
    int     fields;
    int     chain;
    int     cycles;
    int     offset;
    int     failed;
    logic   expected;

    initial begin
        clk     = 1'b0;
        scan_in = '0;

        // Chain table
        file = $fopen("chains.txt", "r");
        if (file == 0) begin
            $display("scan_stream: no chains.txt");
            $finish;
        end
        cycles = 0;
        for (int c = 0; c < Chains; c++) begin
            fields = $fscanf(file, "%d %d %d\n", chain, length[c], inverted[c]);
            if (fields != 3 || chain != c) begin
                $display("scan_stream: bad line for chain %0d in chains.txt", c);
                $finish;
            end
            checked[c] = 0;
            errors[c]  = 0;
            if (length[c] > cycles) begin
                cycles = length[c];
            end
        end
        $fclose(file);
        cycles = cycles + PatternBits + TailBits;

        // Shift: sample with the clock low, then drive the next bit
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int c = 0; c < Chains; c++) begin
                offset = cycle - length[c];
                if (offset >= 0 && offset < PatternBits + TailBits) begin
                    expected   = stream_bit(c, offset) ^ logic'(inverted[c]);
                    checked[c] = checked[c] + 1;
                    if (scan_out[c] !== expected) begin
                        if (errors[c] < ShownErrors) begin
                            $display("scan_stream: chain %0d cycle %0d: scan_out %b, expected %b",
                                     c, cycle, scan_out[c], expected);
                        end
                        errors[c] = errors[c] + 1;
                    end
                end
                scan_in[c] = stream_bit(c, cycle);
            end
            #(Period / 2.0);
            clk = 1'b1;
            #(Period / 2.0);
            clk = 1'b0;
        end

        // Result
        failed = 0;
        for (int c = 0; c < Chains; c++) begin
            $display("chain %0d: length %0d, %0d bits checked, %0d mismatches",
                     c, length[c], checked[c], errors[c]);
            if (errors[c] != 0 || checked[c] != PatternBits + TailBits) begin
                failed = 1;
            end
        end
        $display("scan_stream: %0d cycles, %s", cycles, failed ? "FAIL" : "PASS");
        $finish;
    end

endmodule
