module fakeram7_128x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [6:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);

    reg [63:0] memory [0:127];
    reg [63:0] read_word;

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            read_word <= memory[addr_in];
    end

    assign rd_out = read_word;

endmodule
