module sbc_window_unit (
    input             window_clk,
    input      [15:0] coefficient,
    input      [11:0] sample,
    input             accumulate_first,
    input             accumulate_last,
    output reg [23:0] partial_sum
);

    // multiplier, split on four-bit digits of the sample
    reg signed [19:0] product_low;
    reg signed [19:0] product_middle;
    reg signed [19:0] product_high;
    reg signed [27:0] product;

    always @(posedge window_clk) begin
        product_low <= $signed(coefficient) * $signed({1'b0, sample[3:0]});
        product_middle <= $signed(coefficient) * $signed({1'b0, sample[7:4]});
        product_high <= $signed(coefficient) * $signed(sample[11:8]);
    end

    always @(posedge window_clk) begin
        product <= product_low + (product_middle <<< 4) + (product_high <<< 8);
    end

    // accumulate eight taps
    reg signed [30:0] accumulator;

    always @(posedge window_clk) begin
        accumulator <= (accumulate_first ? 31'sd0 : accumulator) + product;
        if (accumulate_last)
            partial_sum <= accumulator[30:7];
    end

endmodule
