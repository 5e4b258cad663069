module sbc_ram_1p128x64 (
    input         clk,
    input         test_enable,
    input         enable,
    input         write,
    input  [6:0]  addr,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // the macro's clock is gated by its access enable: its Liberty model charges every clock edge, read or not
    wire gated_clk;

    sbc_leaf_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (gated_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
