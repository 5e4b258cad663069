module sbc_transform (
    input              transform_clk,
    input              div2_launch,
    input      [191:0] window_output,
    input              transform_step_valid,
    input        [6:0] transform_step,
    input              transform_snapshot,
    input        [5:0] transform_emit_index,
    output reg  [23:0] band_sample
);

    // one partial sum a step: step 8g + t takes unit t, block t[2], i = 4g + t[1:0]
    wire [5:0] term_index = {transform_step[6:3], transform_step[1:0]};

    wire [23:0] term = window_output[24*transform_step[2:0] +: 24];

    reg         [3:0] term_valid;
    reg         [3:0] term_first;
    reg         [7:0] term_target;

    // flags follow the term through the three multiplier stages
    always @(posedge transform_clk) begin
        term_valid <= {term_valid[2:0], transform_step_valid};
        term_first <= {term_first[2:0], transform_step[6:3] == 4'd0 && !transform_step[1]};
        term_target <= {term_target[5:0], transform_step[2], transform_step[0]};
    end

    // one lane per k, each giving y[k] and y[31 - k] of both blocks
    wire [132*16-1:0] lane_sums;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_lane
            sbc_transform_lane #(.K(k)) u_lane (
                .transform_clk     (transform_clk),
                .term_index        (term_index),
                .term              (term),
                .accumulate_enable (term_valid[3]),
                .accumulate_first  (term_first[3]),
                .accumulate_target (term_target[7:6]),
                .operand_target    (term_target[5:4]),
                .snapshot          (transform_snapshot),
                .sums              (lane_sums[132*k +: 132])
            );
        end
    endgenerate

    // Output stages load on alternate cycles, so a sample reaches band_sample
    // two div2 launches after its index.
    wire       emit_block = transform_emit_index[5];
    wire [4:0] emit_band = transform_emit_index[4:0];
    wire [3:0] emit_lane = emit_band[4] ? ~emit_band[3:0] : emit_band[3:0];

    wire [131:0] emit_lane_sums = lane_sums[132*emit_lane +: 132];

    reg [32:0] even_sum;
    reg [32:0] odd_sum;
    reg        difference_select;

    always @(posedge transform_clk) begin
        if (!div2_launch) begin
            even_sum <= emit_block ? emit_lane_sums[33*2 +: 33] : emit_lane_sums[33*0 +: 33];
            odd_sum <= emit_block ? emit_lane_sums[33*3 +: 33] : emit_lane_sums[33*1 +: 33];
            difference_select <= emit_band[4];
        end
    end

    // E - O is taken as E + ~O + 1, split at bit 17
    wire [32:0] odd_operand = difference_select ? ~odd_sum : odd_sum;

    reg [15:0] even_upper;
    reg [15:0] odd_upper;
    reg [17:0] low_result;

    always @(posedge transform_clk) begin
        if (div2_launch) begin
            even_upper <= even_sum[32:17];
            odd_upper <= odd_operand[32:17];
            low_result <= {1'b0, even_sum[16:0]} + {1'b0, odd_operand[16:0]} + {17'd0, difference_select};
        end
    end

    reg [33:0] result;

    always @(posedge transform_clk) begin
        if (!div2_launch) begin
            result[33:17] <= {even_upper[15], even_upper} + {odd_upper[15], odd_upper} + {16'd0, low_result[17]};
            result[16:0] <= low_result[16:0];
        end
    end

    wire signed [28:0] scaled = result[33:5];
    wire               above = !scaled[28] && scaled[27:23] != 5'b00000;
    wire               below = scaled[28] && scaled[27:23] != 5'b11111;

    always @(posedge transform_clk) begin
        if (div2_launch) begin
            if (above)
                band_sample <= 24'h7fffff;
            else if (below)
                band_sample <= 24'h800000;
            else
                band_sample <= scaled[23:0];
        end
    end

endmodule
