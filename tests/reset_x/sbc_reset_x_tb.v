`timescale 1ns/1ps
module sbc_reset_x_tb;
  reg core_clk = 1'b0;
  reg link_clk = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg link_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [11:0] adc_data = 12'd0;
  reg adc_valid = 1'b0;
  reg m_axis_tready = 1'b1;
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [2:0] ahb_hburst = 3'd0;
  reg [3:0] ahb_hprot = 4'd0;
  reg ahb_hready = 1'b1;
  reg [31:0] ahb_hwdata = 32'd0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [7:0] scan_out;

  sbc dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .adc_data(adc_data), .adc_valid(adc_valid),
    .link_clk(link_clk), .link_rst_n(link_rst_n),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast), .m_axis_tready(m_axis_tready),
    .hclk(hclk), .hresetn(hresetn),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .irq(irq),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #1.6 link_clk = ~link_clk;
  always #2.5 hclk = ~hclk;

  integer samples = 0;
  integer unknown = 0;
  wire [12:0] control = {m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq, scan_out};

  // sample the control outputs on every hclk edge once reset has acted
  always @(posedge hclk) begin
    if (hresetn && core_rst_n && link_rst_n && $time > 400) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at %0t: tvalid=%b tlast=%b hreadyout=%b hresp=%b irq=%b scan_out=%b",
                   $time, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq, scan_out);
      end
    end
  end

  // idle AHB read of STATUS, then converter samples without a prototype
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #203.3 hresetn = 1'b1;
    #7.1 core_rst_n = 1'b1;
    #5.3 link_rst_n = 1'b1;
    #400;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= 16'h0008;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    repeat (20) @(posedge core_clk);
    repeat (3000) begin
      @(posedge core_clk);
      adc_valid <= ~adc_valid;
      adc_data <= adc_data + 12'd37;
    end
    $display("FIGURE reset_x_unknown %0d of %0d samples", unknown, samples);
    if (unknown == 0 && samples > 100)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end
endmodule
