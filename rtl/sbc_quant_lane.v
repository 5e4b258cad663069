module sbc_quant_lane (
    input             div2_root,
    input             div2_reset,

    input             sample_valid,
    input             sample_last,
    input      [23:0] sample,
    input      [3:0]  allocation,
    input      [5:0]  factor,

    output reg        code_last,
    output reg [4:0]  code_width,
    output reg [15:0] code
);

    // e[i] = ceil(log2 T[i])
    function [4:0] exponent;
        input [5:0] index;
        case (index)
            6'd0, 6'd1:                 exponent = 5'd0;
            6'd2, 6'd3:                 exponent = 5'd1;
            6'd4, 6'd5:                 exponent = 5'd2;
            6'd6, 6'd7, 6'd8:           exponent = 5'd3;
            6'd9, 6'd10, 6'd11:         exponent = 5'd4;
            6'd12, 6'd13:               exponent = 5'd5;
            6'd14, 6'd15, 6'd16:        exponent = 5'd6;
            6'd17, 6'd18, 6'd19:        exponent = 5'd7;
            6'd20, 6'd21:               exponent = 5'd8;
            6'd22, 6'd23, 6'd24:        exponent = 5'd9;
            6'd25, 6'd26, 6'd27:        exponent = 5'd10;
            6'd28, 6'd29, 6'd30:        exponent = 5'd11;
            6'd31, 6'd32:               exponent = 5'd12;
            6'd33, 6'd34, 6'd35:        exponent = 5'd13;
            6'd36, 6'd37, 6'd38:        exponent = 5'd14;
            6'd39, 6'd40, 6'd41:        exponent = 5'd15;
            6'd42, 6'd43:               exponent = 5'd16;
            6'd44, 6'd45, 6'd46:        exponent = 5'd17;
            6'd47, 6'd48, 6'd49:        exponent = 5'd18;
            6'd50, 6'd51:               exponent = 5'd19;
            6'd52, 6'd53, 6'd54:        exponent = 5'd20;
            6'd55, 6'd56, 6'd57:        exponent = 5'd21;
            6'd58, 6'd59, 6'd60:        exponent = 5'd22;
            6'd61, 6'd62:               exponent = 5'd23;
            default:                    exponent = 5'd24;
        endcase
    endfunction

    // R[i] = round(2^(15 + e[i]) / T[i])
    function [15:0] ratio;
        input [5:0] index;
        case (index)
            6'd0:  ratio = 16'd32768;
            6'd1:  ratio = 16'd32768;
            6'd2:  ratio = 16'd32768;
            6'd3:  ratio = 16'd32768;
            6'd4:  ratio = 16'd43691;
            6'd5:  ratio = 16'd32768;
            6'd6:  ratio = 16'd52429;
            6'd7:  ratio = 16'd43691;
            6'd8:  ratio = 16'd32768;
            6'd9:  ratio = 16'd52429;
            6'd10: ratio = 16'd40330;
            6'd11: ratio = 16'd32768;
            6'd12: ratio = 16'd49932;
            6'd13: ratio = 16'd38836;
            6'd14: ratio = 16'd59919;
            6'd15: ratio = 16'd46603;
            6'd16: ratio = 16'd36158;
            6'd17: ratio = 16'd56680;
            6'd18: ratio = 16'd44151;
            6'd19: ratio = 16'd34100;
            6'd20: ratio = 16'd53092;
            6'd21: ratio = 16'd41121;
            6'd22: ratio = 16'd63792;
            6'd23: ratio = 16'd49490;
            6'd24: ratio = 16'd38392;
            6'd25: ratio = 16'd59705;
            6'd26: ratio = 16'd46346;
            6'd27: ratio = 16'd35964;
            6'd28: ratio = 16'd55831;
            6'd29: ratio = 16'd43324;
            6'd30: ratio = 16'd33639;
            6'd31: ratio = 16'd52225;
            6'd32: ratio = 16'd40537;
            6'd33: ratio = 16'd62924;
            6'd34: ratio = 16'd48851;
            6'd35: ratio = 16'd37920;
            6'd36: ratio = 16'd58867;
            6'd37: ratio = 16'd45695;
            6'd38: ratio = 16'd35470;
            6'd39: ratio = 16'd55069;
            6'd40: ratio = 16'd42746;
            6'd41: ratio = 16'd33182;
            6'd42: ratio = 16'd51514;
            6'd43: ratio = 16'd39988;
            6'd44: ratio = 16'd62081;
            6'd45: ratio = 16'd48190;
            6'd46: ratio = 16'd37408;
            6'd47: ratio = 16'd58075;
            6'd48: ratio = 16'd45081;
            6'd49: ratio = 16'd34994;
            6'd50: ratio = 16'd54327;
            6'd51: ratio = 16'd42172;
            6'd52: ratio = 16'd65471;
            6'd53: ratio = 16'd50822;
            6'd54: ratio = 16'd39450;
            6'd55: ratio = 16'd61246;
            6'd56: ratio = 16'd47542;
            6'd57: ratio = 16'd36905;
            6'd58: ratio = 16'd57294;
            6'd59: ratio = 16'd44474;
            6'd60: ratio = 16'd34523;
            6'd61: ratio = 16'd53597;
            6'd62: ratio = 16'd41604;
            default: ratio = 16'd64591;
        endcase
    endfunction

    // table lookup
    reg        lookup_valid;
    reg        lookup_last;
    reg [23:0] lookup_sample;
    reg [15:0] lookup_ratio;
    reg [4:0]  lookup_exponent;
    reg [3:0]  lookup_allocation;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            lookup_valid <= 1'b0;
            lookup_last <= 1'b0;
        end else begin
            lookup_valid <= sample_valid;
            lookup_last <= sample_last;
        end
        lookup_sample <= sample;
        lookup_ratio <= ratio(factor);
        lookup_exponent <= exponent(factor);
        lookup_allocation <= allocation;
    end

    // s * R as two 24x8 partial products
    reg               partial_valid;
    reg               partial_last;
    reg signed [32:0] partial_high;
    reg signed [32:0] partial_low;
    reg [4:0]         partial_exponent;
    reg [3:0]         partial_allocation;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            partial_valid <= 1'b0;
            partial_last <= 1'b0;
        end else begin
            partial_valid <= lookup_valid;
            partial_last <= lookup_last;
        end
        partial_high <= $signed(lookup_sample) * $signed({1'b0, lookup_ratio[15:8]});
        partial_low <= $signed(lookup_sample) * $signed({1'b0, lookup_ratio[7:0]});
        partial_exponent <= lookup_exponent;
        partial_allocation <= lookup_allocation;
    end

    reg               product_valid;
    reg               product_last;
    reg signed [39:0] product;
    reg [4:0]         product_exponent;
    reg [3:0]         product_allocation;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            product_valid <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= partial_valid;
            product_last <= partial_last;
        end
        product <= $signed({{7{partial_high[32]}}, partial_high} <<< 8) + $signed({{7{partial_low[32]}}, partial_low});
        product_exponent <= partial_exponent;
        product_allocation <= partial_allocation;
    end

    // times L = 2^a - 1, shifting and subtracting in separate stages
    reg               spread_valid;
    reg               spread_last;
    reg signed [54:0] spread;
    reg signed [39:0] spread_product;
    reg [4:0]         spread_exponent;
    reg [3:0]         spread_allocation;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            spread_valid <= 1'b0;
            spread_last <= 1'b0;
        end else begin
            spread_valid <= product_valid;
            spread_last <= product_last;
        end
        spread <= $signed({{15{product[39]}}, product}) <<< product_allocation;
        spread_product <= product;
        spread_exponent <= product_exponent;
        spread_allocation <= product_allocation;
    end

    reg               scaled_valid;
    reg               scaled_last;
    reg signed [54:0] scaled;
    reg [4:0]         scaled_exponent;
    reg [3:0]         scaled_allocation;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            scaled_valid <= 1'b0;
            scaled_last <= 1'b0;
        end else begin
            scaled_valid <= spread_valid;
            scaled_last <= spread_last;
        end
        scaled <= spread - $signed({{15{spread_product[39]}}, spread_product});
        scaled_exponent <= spread_exponent;
        scaled_allocation <= spread_allocation;
    end

    // shift by 14 + e, one short of the final shift, to keep the rounding bit.
    // a band's own samples stay within +-(2L + 1), and larger values saturate
    // so that the clamp still gives the formula's code.
    wire signed [40:0] scaled_high = scaled[54:14];
    wire signed [40:0] scaled_shifted = scaled_high >>> scaled_exponent;
    wire               shifted_fits = &scaled_shifted[40:16] | ~|scaled_shifted[40:16];
    wire signed [17:0] shifted_next = shifted_fits ? scaled_shifted[17:0] : {{2{scaled_shifted[40]}}, {16{~scaled_shifted[40]}}};

    reg               shifted_valid;
    reg               shifted_last;
    reg signed [17:0] shifted;
    reg [3:0]         shifted_allocation;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            shifted_valid <= 1'b0;
            shifted_last <= 1'b0;
        end else begin
            shifted_valid <= scaled_valid;
            shifted_last <= scaled_last;
        end
        shifted <= shifted_next;
        shifted_allocation <= scaled_allocation;
    end

    // round, clamp to +-L, left-align the code
    wire signed [16:0] rounded = shifted[17:1] + {16'd0, shifted[0]};
    wire signed [16:0] limit = $signed({1'b0, 16'hffff >> (5'd16 - {1'b0, shifted_allocation})});
    reg         [15:0] clamped;

    always @* begin
        if (rounded > limit) begin
            clamped = limit[15:0];
        end else if (rounded < -limit) begin
            clamped = 16'd0 - limit[15:0];
        end else begin
            clamped = rounded[15:0];
        end
    end

    always @(posedge div2_root) begin
        if (div2_reset) begin
            code_last <= 1'b0;
            code_width <= 5'd0;
            code <= 16'd0;
        end else begin
            code_last <= shifted_last;
            if (shifted_valid) begin
                code_width <= {1'b0, shifted_allocation} + 5'd1;
                code <= clamped << (4'd15 - shifted_allocation);
            end else begin
                code_width <= 5'd0;
                code <= 16'd0;
            end
        end
    end

endmodule
