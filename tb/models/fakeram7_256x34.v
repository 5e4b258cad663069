module fakeram7_256x34 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [33:0] wd_in,
    output [33:0] rd_out
);

    reg [33:0] memory [0:255];
    reg [33:0] read_word;

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            read_word <= memory[addr_in];
    end

    assign rd_out = read_word;

endmodule
