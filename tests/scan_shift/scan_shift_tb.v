`timescale 1ns/10ps
module scan_shift_tb;
    parameter CYCLES = 1024;

    reg        scan_clk = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    reg  [7:0] pattern [0:CYCLES-1];
    reg  [1023:0] pattern_file;
    reg  [1023:0] record_file;
    integer record;
    integer cycle;

    // functional clocks and resets held, every root on scan_clk
    sbc dut (
        .core_clk      (1'b0),
        .core_rst_n    (1'b1),
        .adc_data      (12'd0),
        .adc_valid     (1'b0),
        .link_clk      (1'b0),
        .link_rst_n    (1'b1),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tlast  (),
        .m_axis_tready (1'b0),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hready    (1'b1),
        .ahb_hwdata    (32'd0),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .irq           (),
        .scan_clk      (scan_clk),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // shift at 100 MHz: scan_out is sampled and scan_in changed 2 ns into
    // each cycle, the rising edge comes at 5 ns
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)) begin
            $display("scan_shift_tb: +pattern and +record are required");
            $finish;
        end
        $readmemb(pattern_file, pattern);
        record = $fopen(record_file, "w");
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #2;
            $fwrite(record, "%b\n", scan_out);
            scan_in = pattern[cycle];
            #3 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end
        $fclose(record);
        $finish;
    end
endmodule
