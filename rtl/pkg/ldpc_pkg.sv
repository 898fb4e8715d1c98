// ==============================================================================
// ldpc_pkg.sv : code constants, list layout, GF(64) helpers
// ==============================================================================

package ldpc_pkg;

    // ==========================================================================
    // Sizes
    // ==========================================================================

    localparam int NM           = 12;
    localparam int PAIRS        = NM;
    localparam int PAIR_W       = 11;
    localparam int LIST_W       = PAIRS * PAIR_W;
    localparam int INTRINSIC_PAIRS = 16;
    localparam int INTRINSIC_W     = INTRINSIC_PAIRS * PAIR_W;
    localparam int LIFT         = 22;
    localparam int N_VARS       = 88;
    localparam int K_VARS       = 44;
    localparam int N_CHECKS     = 44;
    localparam int SLOT_CYCLES  = NM + 2;
    localparam int LEAD_PHASE   = SLOT_CYCLES - 2;
    localparam int MESSAGE_WORDS = (LIST_W + 31) / 32;
    localparam int MAX_ITER     = 20;

    localparam logic [10:0] INVALID_PAIR = {6'd0, 5'd31};

    // ==========================================================================
    // Code tables
    // ==========================================================================

    function automatic int shift_of(input int layer, input int block);
        case ({layer[0], block[1:0]})
            3'b000:  return 0;
            3'b001:  return 4;
            3'b010:  return 10;
            3'b011:  return 17;
            3'b100:  return 14;
            3'b101:  return 17;
            3'b110:  return 20;
            default: return 3;
        endcase
    endfunction

    // Coefficients H and their inverses for each edge, [layer][check index][column
    // block], as the specification's coefficient table gives them
    localparam logic [5:0] COEFF [2][LIFT][4] = '{
        '{
            '{6'd60, 6'd2 , 6'd47, 6'd16},
            '{6'd8 , 6'd24, 6'd27, 6'd38},
            '{6'd19, 6'd10, 6'd41, 6'd54},
            '{6'd31, 6'd54, 6'd49, 6'd10},
            '{6'd4 , 6'd32, 6'd61, 6'd63},
            '{6'd12, 6'd40, 6'd47, 6'd35},
            '{6'd14, 6'd8 , 6'd26, 6'd22},
            '{6'd6 , 6'd46, 6'd20, 6'd47},
            '{6'd1 , 6'd2 , 6'd21, 6'd37},
            '{6'd22, 6'd44, 6'd41, 6'd22},
            '{6'd33, 6'd53, 6'd20, 6'd53},
            '{6'd1 , 6'd4 , 6'd30, 6'd11},
            '{6'd24, 6'd50, 6'd1 , 6'd38},
            '{6'd10, 6'd38, 6'd51, 6'd3 },
            '{6'd32, 6'd3 , 6'd54, 6'd22},
            '{6'd47, 6'd33, 6'd62, 6'd35},
            '{6'd54, 6'd33, 6'd20, 6'd57},
            '{6'd63, 6'd24, 6'd19, 6'd7 },
            '{6'd2 , 6'd28, 6'd1 , 6'd63},
            '{6'd7 , 6'd55, 6'd26, 6'd59},
            '{6'd31, 6'd32, 6'd47, 6'd21},
            '{6'd2 , 6'd39, 6'd54, 6'd32}
        },
        '{
            '{6'd38, 6'd14, 6'd19, 6'd29},
            '{6'd56, 6'd14, 6'd24, 6'd10},
            '{6'd4 , 6'd8 , 6'd15, 6'd39},
            '{6'd15, 6'd61, 6'd34, 6'd9 },
            '{6'd7 , 6'd35, 6'd28, 6'd41},
            '{6'd15, 6'd17, 6'd44, 6'd39},
            '{6'd30, 6'd17, 6'd19, 6'd11},
            '{6'd13, 6'd4 , 6'd36, 6'd25},
            '{6'd20, 6'd9 , 6'd63, 6'd5 },
            '{6'd40, 6'd37, 6'd55, 6'd5 },
            '{6'd47, 6'd52, 6'd54, 6'd11},
            '{6'd19, 6'd40, 6'd26, 6'd38},
            '{6'd23, 6'd22, 6'd45, 6'd1 },
            '{6'd32, 6'd45, 6'd17, 6'd6 },
            '{6'd29, 6'd12, 6'd50, 6'd7 },
            '{6'd62, 6'd42, 6'd49, 6'd17},
            '{6'd31, 6'd58, 6'd33, 6'd2 },
            '{6'd16, 6'd43, 6'd15, 6'd48},
            '{6'd43, 6'd45, 6'd37, 6'd54},
            '{6'd10, 6'd28, 6'd15, 6'd12},
            '{6'd39, 6'd4 , 6'd34, 6'd40},
            '{6'd26, 6'd44, 6'd8 , 6'd32}
        }
    };

    localparam logic [5:0] COEFF_INVERSE [2][LIFT][4] = '{
        '{
            '{6'd55, 6'd33, 6'd41, 6'd61},
            '{6'd57, 6'd23, 6'd34, 6'd50},
            '{6'd39, 6'd52, 6'd47, 6'd17},
            '{6'd6 , 6'd17, 6'd4 , 6'd52},
            '{6'd49, 6'd63, 6'd16, 6'd32},
            '{6'd46, 6'd13, 6'd41, 6'd21},
            '{6'd22, 6'd57, 6'd20, 6'd14},
            '{6'd31, 6'd12, 6'd26, 6'd41},
            '{6'd1 , 6'd33, 6'd35, 6'd9 },
            '{6'd14, 6'd7 , 6'd47, 6'd14},
            '{6'd2 , 6'd29, 6'd26, 6'd29},
            '{6'd1 , 6'd49, 6'd45, 6'd28},
            '{6'd23, 6'd38, 6'd1 , 6'd50},
            '{6'd52, 6'd50, 6'd18, 6'd62},
            '{6'd63, 6'd62, 6'd17, 6'd14},
            '{6'd41, 6'd2 , 6'd3 , 6'd21},
            '{6'd17, 6'd2 , 6'd26, 6'd8 },
            '{6'd32, 6'd23, 6'd39, 6'd44},
            '{6'd33, 6'd11, 6'd1 , 6'd32},
            '{6'd44, 6'd60, 6'd20, 6'd58},
            '{6'd6 , 6'd63, 6'd41, 6'd35},
            '{6'd33, 6'd19, 6'd17, 6'd63}
        },
        '{
            '{6'd50, 6'd22, 6'd39, 6'd53},
            '{6'd36, 6'd22, 6'd23, 6'd52},
            '{6'd49, 6'd57, 6'd25, 6'd19},
            '{6'd25, 6'd16, 6'd27, 6'd37},
            '{6'd44, 6'd21, 6'd11, 6'd47},
            '{6'd25, 6'd54, 6'd7 , 6'd19},
            '{6'd45, 6'd54, 6'd39, 6'd28},
            '{6'd40, 6'd49, 6'd56, 6'd15},
            '{6'd26, 6'd37, 6'd32, 6'd43},
            '{6'd13, 6'd9 , 6'd60, 6'd43},
            '{6'd41, 6'd10, 6'd17, 6'd28},
            '{6'd39, 6'd13, 6'd20, 6'd50},
            '{6'd24, 6'd14, 6'd30, 6'd1 },
            '{6'd63, 6'd30, 6'd54, 6'd31},
            '{6'd53, 6'd46, 6'd38, 6'd44},
            '{6'd3 , 6'd48, 6'd4 , 6'd54},
            '{6'd6 , 6'd59, 6'd2 , 6'd33},
            '{6'd61, 6'd5 , 6'd25, 6'd42},
            '{6'd5 , 6'd30, 6'd9 , 6'd17},
            '{6'd52, 6'd11, 6'd25, 6'd46},
            '{6'd19, 6'd49, 6'd27, 6'd13},
            '{6'd20, 6'd7 , 6'd57, 6'd63}
        }
    };

    function automatic logic [5:0] coeff_of(input int layer, input int index, input int block);
        return COEFF[layer][index][block];
    endfunction

    function automatic logic [5:0] coeff_inverse_of(input int layer, input int index, input int block);
        return COEFF_INVERSE[layer][index][block];
    endfunction

    // ==========================================================================
    // Pair fields
    // ==========================================================================

    function automatic logic [4:0] pair_llr(input logic [LIST_W-1:0] list, input int p);
        return list[PAIR_W*p +: 5];
    endfunction

    function automatic logic [5:0] pair_symbol(input logic [LIST_W-1:0] list, input int p);
        return list[PAIR_W*p+5 +: 6];
    endfunction

    // ==========================================================================
    // GF(64), x^6 + x + 1
    // ==========================================================================

    function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
        logic [5:0] acc;
        logic [5:0] term;
        acc  = 6'd0;
        term = a;
        for (int i = 0; i < 6; i++) begin
            if (b[i]) begin
                acc = acc ^ term;
            end
            term = {term[4:0], 1'b0} ^ (term[5] ? 6'h03 : 6'h00);
        end
        return acc;
    endfunction

    // Valid symbols are scaled, invalid pairs stay (0, 31)
    function automatic logic [LIST_W-1:0] list_scale(input logic [LIST_W-1:0] list,
                                                     input logic [5:0] factor);
        logic [LIST_W-1:0] out;
        for (int p = 0; p < PAIRS; p++) begin
            out[PAIR_W*p +: 5]   = list[PAIR_W*p +: 5];
            out[PAIR_W*p+5 +: 6] = gf_mul(list[PAIR_W*p+5 +: 6], factor);
        end
        return out;
    endfunction

    // A symbol that no valid pair holds takes the LLR of pair m - 1. Valid
    // symbols of a message are distinct, so the matches are simply ORed.
    function automatic logic [4:0] list_lookup(input logic [LIST_W-1:0] list,
                                               input logic [5:0] symbol,
                                               input int m);
        logic [4:0] llr;
        logic       found;
        llr   = 5'd0;
        found = 1'b0;
        for (int k = 0; k < m; k++) begin
            if (list[PAIR_W*k +: 5] != 5'd31 && list[PAIR_W*k+5 +: 6] == symbol) begin
                llr   = llr | list[PAIR_W*k +: 5];
                found = 1'b1;
            end
        end
        return found ? llr : list[PAIR_W*(m-1) +: 5];
    endfunction

    // ==========================================================================
    // Graph
    // ==========================================================================

    function automatic int check_variable(input int layer, input int index, input int block);
        return LIFT * block + (index + shift_of(layer, block)) % LIFT;
    endfunction

endpackage
