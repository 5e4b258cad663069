module sbc_transform_lane #(
    parameter K = 0
) (
    input                    transform_clk,
    input             [5:0]  term_index,
    input      signed [23:0] term,
    input                    accumulate_enable,
    input                    accumulate_first,
    input             [1:0]  accumulate_target,
    input             [1:0]  operand_target,
    input                    snapshot,
    output reg       [131:0] sums
);

    // C(n) = round(16384 cos(pi n / 64)), n = 0 to 32
    function [14:0] quarter_cosine;
        input [5:0] n;
        begin
            case (n)
                6'd0:  quarter_cosine = 15'd16384;
                6'd1:  quarter_cosine = 15'd16364;
                6'd2:  quarter_cosine = 15'd16305;
                6'd3:  quarter_cosine = 15'd16207;
                6'd4:  quarter_cosine = 15'd16069;
                6'd5:  quarter_cosine = 15'd15893;
                6'd6:  quarter_cosine = 15'd15679;
                6'd7:  quarter_cosine = 15'd15426;
                6'd8:  quarter_cosine = 15'd15137;
                6'd9:  quarter_cosine = 15'd14811;
                6'd10: quarter_cosine = 15'd14449;
                6'd11: quarter_cosine = 15'd14053;
                6'd12: quarter_cosine = 15'd13623;
                6'd13: quarter_cosine = 15'd13160;
                6'd14: quarter_cosine = 15'd12665;
                6'd15: quarter_cosine = 15'd12140;
                6'd16: quarter_cosine = 15'd11585;
                6'd17: quarter_cosine = 15'd11003;
                6'd18: quarter_cosine = 15'd10394;
                6'd19: quarter_cosine = 15'd9760;
                6'd20: quarter_cosine = 15'd9102;
                6'd21: quarter_cosine = 15'd8423;
                6'd22: quarter_cosine = 15'd7723;
                6'd23: quarter_cosine = 15'd7005;
                6'd24: quarter_cosine = 15'd6270;
                6'd25: quarter_cosine = 15'd5520;
                6'd26: quarter_cosine = 15'd4756;
                6'd27: quarter_cosine = 15'd3981;
                6'd28: quarter_cosine = 15'd3196;
                6'd29: quarter_cosine = 15'd2404;
                6'd30: quarter_cosine = 15'd1606;
                6'd31: quarter_cosine = 15'd804;
                default: quarter_cosine = 15'd0;
            endcase
        end
    endfunction

    // sigma c(K, m) for partial sum i as {sign, magnitude}, with (2K + 1) m
    // taken modulo 128
    function [15:0] cosine_term;
        input [5:0] i;
        reg   [6:0] m;
        reg   [6:0] n;
        reg   [5:0] folded;
        reg         negative;
        begin
            if (i < 6'd16) begin
                m = 7'd16 - {1'b0, i};
                negative = 1'b0;
            end else if (i < 6'd48) begin
                m = {1'b0, i} - 7'd16;
                negative = 1'b0;
            end else begin
                m = 7'd80 - {1'b0, i};
                negative = 1'b1;
            end
            n = m * (2 * K + 1);
            if (n <= 7'd32) begin
                folded = n[5:0];
            end else if (n < 7'd64) begin
                folded = 6'd0 - n[5:0];
                negative = ~negative;
            end else if (n <= 7'd96) begin
                folded = n[5:0];
                negative = ~negative;
            end else begin
                folded = 6'd0 - n[5:0];
            end
            if (i == 6'd48)
                cosine_term = 16'd0;
            else
                cosine_term = {negative, quarter_cosine(folded)};
        end
    endfunction

    // Each lane keeps its own copy of the term, complemented when the constant
    // is negative, so that no register drives all sixteen multipliers. The
    // complement is -u - 1, so the magnitude is added once to correct the
    // product: (~u) c + c = -u c.
    wire [15:0] constant = cosine_term(term_index);

    reg signed [23:0] lane_term;
    reg        [14:0] magnitude;
    reg               negative;

    always @(posedge transform_clk) begin
        lane_term <= term ^ {24{constant[15]}};
        magnitude <= constant[14:0];
        negative <= constant[15];
    end

    // 24 x 15 multiplier in three stages, split on digits of the magnitude
    reg signed [27:0] digit0;
    reg signed [27:0] digit1;
    reg signed [27:0] digit2;
    reg signed [26:0] digit3;
    reg        [14:0] correction;
    reg signed [31:0] pair_low;
    reg signed [31:0] pair_high;
    reg signed [29:0] product;

    wire signed [39:0] product_full = pair_low + (pair_high <<< 8);

    always @(posedge transform_clk) begin
        digit0 <= lane_term * $signed({1'b0, magnitude[3:0]});
        digit1 <= lane_term * $signed({1'b0, magnitude[7:4]});
        digit2 <= lane_term * $signed({1'b0, magnitude[11:8]});
        digit3 <= lane_term * $signed({1'b0, magnitude[14:12]});
        correction <= negative ? magnitude : 15'd0;
        pair_low <= digit0 + (digit1 <<< 4) + $signed({1'b0, correction});
        pair_high <= digit2 + (digit3 <<< 4);
        product <= product_full[39:10];
    end

    // even and odd sums of both blocks
    reg [4*33-1:0] running_sums;
    reg     [32:0] operand;

    // The operand is read a cycle ahead, with the next step's target. Two
    // steps in a row never share a sum, so the sum read is already final.
    always @(posedge transform_clk) begin
        operand <= running_sums[33*operand_target +: 33];
    end

    wire [32:0] sum_next = (accumulate_first ? 33'd0 : operand) + {{3{product[29]}}, product};

    // The target is decoded rather than indexed, because the simulation of a
    // variable part-select on the left after Yosys loses the written bits.
    integer target;

    always @(posedge transform_clk) begin
        for (target = 0; target < 4; target = target + 1) begin
            if (accumulate_enable && accumulate_target == target)
                running_sums[33*target +: 33] <= sum_next;
        end
    end

    // snapshot held while the next pair accumulates
    always @(posedge transform_clk) begin
        if (snapshot)
            sums <= running_sums;
    end

endmodule
