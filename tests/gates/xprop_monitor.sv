// ==============================================================================
// xprop_monitor.sv : unknown or floating bits on one output
// ==============================================================================

`timescale 1ns / 1ps

module xprop_monitor #(
    parameter      Name   = "port",
    parameter int  Width  = 1,
    parameter real Sample = 0.5
) (
    input  logic             enable,
    input  logic [Width-1:0] value,
    output logic             failed
);

    real first;
    int  samples;

    initial begin
        failed  = 1'b0;
        samples = 0;
    end

    always begin
        #(Sample);
        if (enable) begin
            samples = samples + 1;
            if ($isunknown(value) && !failed) begin
                failed = 1'b1;
                first  = $realtime;
                $display("xprop: %0s is %b at %0.3f ns", Name, value, $realtime);
            end
        end
    end

    // Summary when the check window closes
    always @(negedge enable) begin
        if (samples == 0) begin
            $display("port %0s: not sampled", Name);
        end else if (failed) begin
            $display("port %0s: unknown from %0.3f ns", Name, first);
        end else begin
            $display("port %0s: known in %0d samples", Name, samples);
        end
    end

endmodule
