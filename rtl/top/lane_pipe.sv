// ==============================================================================
// lane_pipe.sv : register stages between the hub and one engine
// ==============================================================================

module lane_pipe #(
    parameter int STAGES = 1
) (
    input  logic        clk,
    input  logic        rst_n,

    // Hub side
    input  logic        hub_in_valid,
    input  logic        hub_in_last,
    input  logic        hub_in_abort,
    input  logic [3:0]  hub_in_tag,
    input  logic [63:0] hub_in_data,
    input  logic        hub_out_grant,
    output logic        hub_in_credit,
    output logic        hub_out_req,
    output logic        hub_out_valid,
    output logic        hub_out_last,
    output logic [3:0]  hub_out_tag,
    output logic [63:0] hub_out_data,
    output logic [4:0]  hub_out_iter,
    output logic        hub_out_pass,

    // Engine side
    output logic        eng_in_valid,
    output logic        eng_in_last,
    output logic        eng_in_abort,
    output logic [3:0]  eng_in_tag,
    output logic [63:0] eng_in_data,
    output logic        eng_out_grant,
    input  logic        eng_in_credit,
    input  logic        eng_out_req,
    input  logic        eng_out_valid,
    input  logic        eng_out_last,
    input  logic [3:0]  eng_out_tag,
    input  logic [63:0] eng_out_data,
    input  logic [4:0]  eng_out_iter,
    input  logic        eng_out_pass
);

    localparam int ForwardWidth  = 1 + 1 + 4 + 64;
    localparam int BackwardWidth = 1 + 4 + 64 + 5 + 1;

    // ------------------------------------------------------------------------------
    // Toward the engine
    // ------------------------------------------------------------------------------

    logic [STAGES:0]                   forward_valid;
    logic [STAGES:0]                   forward_grant;
    logic [STAGES:0][ForwardWidth-1:0] forward_word;

    assign forward_valid[0] = hub_in_valid;
    assign forward_grant[0] = hub_out_grant;
    assign forward_word[0]  = {hub_in_last, hub_in_abort, hub_in_tag, hub_in_data};

    // ------------------------------------------------------------------------------
    // Toward the hub
    // ------------------------------------------------------------------------------

    logic [STAGES:0]                    backward_valid;
    logic [STAGES:0]                    backward_credit;
    logic [STAGES:0]                    backward_req;
    logic [STAGES:0][BackwardWidth-1:0] backward_word;

    assign backward_valid[0]  = eng_out_valid;
    assign backward_credit[0] = eng_in_credit;
    assign backward_req[0]    = eng_out_req;
    assign backward_word[0]   = {eng_out_last, eng_out_tag, eng_out_data, eng_out_iter, eng_out_pass};

    // ------------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------------

    // Words are held between transfers to keep the long lane wires quiet
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                forward_valid[stage+1]   <= 1'b0;
                forward_grant[stage+1]   <= 1'b0;
                backward_valid[stage+1]  <= 1'b0;
                backward_credit[stage+1] <= 1'b0;
                backward_req[stage+1]    <= 1'b0;
            end else begin
                forward_valid[stage+1]   <= forward_valid[stage];
                forward_grant[stage+1]   <= forward_grant[stage];
                backward_valid[stage+1]  <= backward_valid[stage];
                backward_credit[stage+1] <= backward_credit[stage];
                backward_req[stage+1]    <= backward_req[stage];
            end
        end

        always_ff @(posedge clk) begin
            if (forward_valid[stage]) begin
                forward_word[stage+1] <= forward_word[stage];
            end
            if (backward_valid[stage]) begin
                backward_word[stage+1] <= backward_word[stage];
            end
        end
    end

    assign eng_in_valid  = forward_valid[STAGES];
    assign eng_out_grant = forward_grant[STAGES];
    assign {eng_in_last, eng_in_abort, eng_in_tag, eng_in_data} = forward_word[STAGES];

    assign hub_in_credit = backward_credit[STAGES];
    assign hub_out_req   = backward_req[STAGES];
    assign hub_out_valid = backward_valid[STAGES];
    assign {hub_out_last, hub_out_tag, hub_out_data, hub_out_iter, hub_out_pass} = backward_word[STAGES];

endmodule
