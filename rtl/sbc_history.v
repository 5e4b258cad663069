module sbc_history (
    input             core_root,
    input             scan_en,
    input             core_reset,
    input             history_write,
    input             history_write_select,
    input       [6:0] history_write_address,
    input      [63:0] history_write_data,
    input             history_read_enable,
    input       [6:0] history_read_address0,
    input       [6:0] history_read_address1,
    input             history_read_zero0,
    input             history_read_zero1,
    input             history_read_swap,
    output reg [63:0] block_a_word,
    output reg [63:0] block_b_word
);

    wire [63:0] read_data0;
    wire [63:0] read_data1;

    sbc_ram_2p128x64 u_hist_ram0 (
        .test_enable  (scan_en),
        .write_clk    (core_root),
        .write_enable (history_write & ~history_write_select),
        .write_addr   (history_write_address),
        .write_data   (history_write_data),
        .write_mask   ({64{1'b1}}),
        .read_clk     (core_root),
        .read_enable  (history_read_enable),
        .read_addr    (history_read_address0),
        .read_data    (read_data0)
    );

    sbc_ram_2p128x64 u_hist_ram1 (
        .test_enable  (scan_en),
        .write_clk    (core_root),
        .write_enable (history_write & history_write_select),
        .write_addr   (history_write_address),
        .write_data   (history_write_data),
        .write_mask   ({64{1'b1}}),
        .read_clk     (core_root),
        .read_enable  (history_read_enable),
        .read_addr    (history_read_address1),
        .read_data    (read_data1)
    );

    // flags that follow the read through the SRAM
    reg read_valid;
    reg read_zero0;
    reg read_zero1;
    reg read_swap;

    always @(posedge core_root) begin
        if (core_reset)
            read_valid <= 1'b0;
        else
            read_valid <= history_read_enable;
        read_zero0 <= history_read_zero0;
        read_zero1 <= history_read_zero1;
        read_swap <= history_read_swap;
    end

    // output register, words before sample 0 read as zero
    wire [63:0] word0 = read_zero0 ? 64'd0 : read_data0;
    wire [63:0] word1 = read_zero1 ? 64'd0 : read_data1;

    always @(posedge core_root) begin
        if (read_valid) begin
            block_a_word <= read_swap ? word1 : word0;
            block_b_word <= read_swap ? word0 : word1;
        end
    end

endmodule
