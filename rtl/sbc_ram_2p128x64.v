module sbc_ram_2p128x64 (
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

    fakeregfile_128x64 u_macro (
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data)
    );

endmodule
