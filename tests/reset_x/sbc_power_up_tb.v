`timescale 1ns/1ps
module sbc_power_up_tb;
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

  // single slave
  wire ahb_hready = ahb_hreadyout;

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

  // power-up state of the clock unit
  // seed 0 is the state in which the dividers start held and div4 has never taken a reset
  integer seed = 0;
  real hclk_offset = 3.5;
  reg [31:0] random_state;
  reg core_reset_q_value;
  reg [15:0] reset_age_value;
  reg first_stage_value;
  reg second_stage_value;
  reg div4_reset_q_value;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("hclk_offset=%f", hclk_offset))
      hclk_offset = 3.5;
    if (seed == 0) begin
      core_reset_q_value = 1'b1;
      reset_age_value = 16'hFFFF;
      first_stage_value = 1'b1;
      second_stage_value = 1'b1;
      div4_reset_q_value = 1'b0;
    end else begin
      random_state = 32'h9E37_79B9 * (seed + 1);
      repeat (8)
        random_state = next_random(random_state);
      core_reset_q_value = random_state[0];
      first_stage_value = random_state[1];
      second_stage_value = random_state[2];
      div4_reset_q_value = random_state[3];
      random_state = next_random(random_state);
      // thermometer fills from bit 0, so a filled prefix is the usual shape, a random word the unusual one
      reset_age_value = random_state[4] ? (16'hFFFF >> random_state[11:8]) : random_state[31:16];
    end
    dut.u_clocks.core_reset_q = core_reset_q_value;
    dut.u_clocks.reset_age = reset_age_value;
    dut.u_clocks.u_core_reset_sync.first_stage = first_stage_value;
    dut.u_clocks.u_core_reset_sync.second_stage = second_stage_value;
    dut.u_clocks.div4_reset_q = div4_reset_q_value;
  end

  // clocks
  // the power-up values are deposited before the first core_clk edge, and hclk starts toggling hclk_offset later
  always #0.5 core_clk = ~core_clk;
  always #1.6 link_clk = ~link_clk;

  initial begin
    #(hclk_offset);
    forever #2.5 hclk = ~hclk;
  end

  // reporting
  integer errors = 0;

  task fail(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      $display("BENCH FAIL power_up seed %0d, hclk at %0.1f ns, at %0.1f ns: %0s", seed, hclk_offset, $realtime,
               message);
    end
  endtask

  // ahb-lite master
  task transfer(input write, input [15:0] address, input [31:0] data, output [31:0] read_data,
                output error);
    integer waits;
    begin
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_haddr = address;
      ahb_hwrite = write;
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwdata = write ? data : 32'd0;
      waits = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && waits < 400) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      error = (ahb_hresp !== 1'b0) || (ahb_hreadyout !== 1'b1);
      read_data = ahb_hrdata;
    end
  endtask

  // STATUS bit 2 read until it takes the value, or until the limit
  task wait_core_down(input value, input real limit, output real seen);
    reg [31:0] status;
    reg error;
    begin
      seen = -1.0;
      while (seen < 0.0 && $realtime < limit) begin
        transfer(1'b0, 16'h0008, 32'd0, status, error);
        if (!error && status[2] === value)
          seen = $realtime;
        else
          repeat (2) @(posedge hclk);
      end
    end
  endtask

  task check_map(input integer entry, input [31:0] value);
    reg [31:0] data;
    reg error;
    begin
      transfer(1'b1, 16'h0400 + 4 * entry, value, data, error);
      if (error)
        fail("map write ended with ERROR after CORE_DOWN cleared");
      transfer(1'b0, 16'h0400 + 4 * entry, 32'd0, data, error);
      if (error)
        fail("map read ended with ERROR after CORE_DOWN cleared");
      else if (data !== value)
        fail("map entry does not read back after CORE_DOWN cleared");
    end
  endtask

  // core resets of at least 100 ns, each at its own phase
  real reset_lengths [0:2];
  real reset_phases [0:2];
  real first_clear;
  real seen;
  real reset_fall;
  integer k;

  initial begin
    reset_lengths[0] = 100.0;
    reset_lengths[1] = 100.3;
    reset_lengths[2] = 163.7;
    reset_phases[0] = 0.31;
    reset_phases[1] = 0.77;
    reset_phases[2] = 0.12;

    #20 hresetn = 1'b1;
    #30 link_rst_n = 1'b1;
    #153 core_rst_n = 1'b1;

    wait_core_down(1'b0, 20000.0, first_clear);
    if (first_clear < 0.0)
      fail("CORE_DOWN still set 20 us after power-up");
    else begin
      check_map(5, 32'hC0DE_0005);
      for (k = 0; k < 3; k = k + 1) begin
        @(posedge core_clk);
        #(reset_phases[k]);
        core_rst_n = 1'b0;
        reset_fall = $realtime;
        wait_core_down(1'b1, reset_fall + reset_lengths[k] - 20.0, seen);
        if (seen < 0.0)
          fail("CORE_DOWN not set during a core reset");
        if ($realtime < reset_fall + reset_lengths[k])
          #(reset_fall + reset_lengths[k] - $realtime);
        core_rst_n = 1'b1;
        wait_core_down(1'b0, $realtime + 5000.0, seen);
        if (seen < 0.0)
          fail("CORE_DOWN still set 5 us after a core reset");
        else
          check_map(6 + k, 32'hC0DE_0100 + k);
      end
    end

    $display("power_up: seed %0d, hclk at %0.1f ns, core_reset_q %b, reset_age %04h, sync %b%b, div4_reset_q %b, CORE_DOWN first clear at %0.1f ns, %0d errors: %0s",
             seed, hclk_offset, core_reset_q_value, reset_age_value, first_stage_value, second_stage_value,
             div4_reset_q_value, first_clear, errors, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
