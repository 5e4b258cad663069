module sbc_ram_2p128x64 (
    input         test_enable,
    input         write_clk,
    input         write_enable,
    input  [6:0]  write_addr,
    input  [63:0] write_data,
    input  [63:0] write_mask,
    input         read_clk,
    input         read_enable,
    input  [6:0]  read_addr,
    output [63:0] read_data
);

    // each port's clock is gated by that port's enable: the macro's Liberty model charges every clock edge
    wire gated_write_clk;
    wire gated_read_clk;

    sbc_leaf_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_write_clk)
    );

    sbc_leaf_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_read_clk)
    );

    fakeregfile_128x64 u_macro (
        .wclk      (gated_write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (gated_read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data)
    );

endmodule
