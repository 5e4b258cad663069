module sbc_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    // resampled here so the latch sees a short path from a leaf of its own tree
    reg enable_sample;

    always @(posedge clk) begin
        enable_sample <= enable;
    end

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable_sample),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
