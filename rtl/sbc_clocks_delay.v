module sbc_clocks_delay (
    input  clk_in,
    output clk_out
);

    HB4xp67_ASAP7_75t_R u_delay (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
