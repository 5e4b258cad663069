module sbc_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk
);

    // the library has no clock mux, so an AO22 with a static select serves as one
    wire select_n;

    INVxp67_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk)
    );

endmodule
