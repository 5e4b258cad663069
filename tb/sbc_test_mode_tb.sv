`timescale 1ps / 1ps

// core_clk follows +period_ns, so its delays are only known at run time
// verilator lint_off ZERODLY

module sbc_test_mode_tb;

  localparam bit [15:0] ID_OFFSET = 16'h0000;
  localparam bit [15:0] STATUS_OFFSET = 16'h0008;
  localparam bit [15:0] BUDGET_OFFSET = 16'h000C;
  localparam bit [15:0] MAP_CLASS_OFFSET = 16'h0018;
  localparam bit [15:0] FRAMES_OFFSET = 16'h0020;
  localparam bit [15:0] OVERRUNS_OFFSET = 16'h0028;
  localparam bit [15:0] MAP_BASE = 16'h0400;
  localparam bit [15:0] COEFFICIENT_BASE = 16'h1000;

  localparam int CORE_DOWN = 2;
  localparam bit [31:0] ID_VALUE = 32'h53420001;
  localparam bit [31:0] SYNC_WORD = 32'h7FFE8001;

  localparam real NS = 1000.0;
  localparam real US = 1000000.0;
  localparam real HOLD = 1000.0;
  localparam real SCAN_PERIOD = 10000.0;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [11:0] adc_data = 0;
  logic adc_valid = 0;
  logic link_clk = 0;
  logic link_rst_n = 0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1;
  logic hclk = 0;
  logic hresetn = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 4'b0011;
  wire ahb_hready;
  logic [31:0] ahb_hwdata = 0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  logic scan_clk = 0;
  logic test_mode = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  sbc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // the functional clocks keep running in test mode, where the design must ignore them
  real core_period = 1000.0;
  bit scan_running = 1;
  realtime scan_edge = -1.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * NS;
    #300;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1130;
    forever begin
      link_clk = 1;
      #1600;
      link_clk = 0;
      #1600;
    end
  end

  initial begin
    #2370;
    forever begin
      hclk = 1;
      #2500;
      hclk = 0;
      #2500;
    end
  end

  // a stopped scan_clk rests low
  initial begin
    #4410;
    forever begin
      if (scan_running) begin
        scan_edge = $realtime;
        scan_clk = 1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 0;
        #(SCAN_PERIOD / 2.0);
      end else
        #(SCAN_PERIOD);
    end
  end

  // reporting
  string test_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime / NS, message);
  endfunction

  function automatic void note(string message);
    $display("%s at %0.1f ns: %s", test_name, $realtime / NS, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // stream monitor on scan_clk
  // In test mode the divided domains run at the core rate and take each held value twice, so the
  // codes and lengths are not meaningful and only the framing is checked.
  int frame_count = 0;
  int word_count = 0;
  int open_words = 0;

  always @(posedge scan_clk) begin
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out is %02x before the chains are stitched", scan_out));
    if (link_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      word_count++;
      open_words++;
      if (open_words == 1 && m_axis_tdata != SYNC_WORD)
        fail($sformatf("frame starts with %08x instead of the sync word", m_axis_tdata));
      if (open_words == 2 && int'(m_axis_tdata[31:16]) != frame_count)
        fail($sformatf("frame %0d arrived where %0d was expected", m_axis_tdata[31:16], frame_count));
      if (m_axis_tlast === 1'b1) begin
        frame_count++;
        open_words = 0;
      end
    end
  end

  // converter, on every core_clk edge or every second scan_clk edge
  int samples_left = 0;
  bit samples_on_core = 0;
  bit scan_phase = 0;
  bit [31:0] noise_state = 32'h1357_9BDF;

  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic offer_sample(bit on_core, bit now);
    noise_state = next_random(noise_state);
    if (samples_left > 0 && samples_on_core == on_core && now) begin
      adc_data <= noise_state[11:0];
      adc_valid <= 1'b1;
      samples_left--;
    end else if (samples_on_core == on_core) begin
      adc_data <= 12'd0;
      adc_valid <= 1'b0;
    end
  endtask

  always @(posedge scan_clk) begin
    scan_phase = !scan_phase;
    scan_in <= noise_state[19:12];
    offer_sample(1'b0, scan_phase);
  end

  always @(posedge core_clk)
    offer_sample(1'b1, 1'b1);

  // ahb-lite master on scan_clk
  int last_waits = 0;

  task automatic scan_align();
    if ($realtime != scan_edge)
      @(posedge scan_clk);
  endtask

  task automatic drive_bus(bit select, bit [15:0] address, bit write, bit [31:0] data);
    if ($realtime == scan_edge)
      #(HOLD);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = select ? 2'b10 : 2'b00;
    ahb_hwrite = write;
    ahb_hwdata = data;
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    int waits = 0;
    scan_align();
    drive_bus(1'b1, address, write, ahb_hwdata);
    @(posedge scan_clk);
    drive_bus(1'b0, address, 1'b0, write ? data : 32'h0);
    forever begin
      @(posedge scan_clk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer at %04x held for 200 scan_clk cycles", address));
        break;
      end
    end
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    last_waits = waits;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %08x to %04x ended with ERROR", data, address));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %04x ended with ERROR", address));
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] mask, bit [31:0] expected, string name);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08x, %08x expected in %08x", name, value, expected, mask));
  endtask

  task automatic wait_core_up(string what);
    bit [31:0] status;
    int reads = 0;
    do begin
      read_register(STATUS_OFFSET, status);
      reads++;
    end while (status[CORE_DOWN] && reads < 100);
    if (status[CORE_DOWN])
      fail($sformatf("%s: CORE_DOWN still set after %0d reads", what, reads));
  endtask

  task automatic core_reset_pulse();
    scan_align();
    #(HOLD);
    core_rst_n = 0;
    repeat (12) @(posedge scan_clk);
    #(HOLD);
    core_rst_n = 1;
  endtask

  task automatic run_scan_clock();
    bit [31:0] value;
    bit [63:0] word;

    // resets on scan_clk
    repeat (12) @(posedge scan_clk);
    #(HOLD);
    link_rst_n = 1;
    core_rst_n = 1;
    @(posedge scan_clk);
    #(HOLD);
    hresetn = 1;

    // the slave answers on scan_clk edges alone
    check_register(ID_OFFSET, 32'hFFFF_FFFF, ID_VALUE, "ID");
    if (last_waits != 0)
      fail($sformatf("ID read took %0d wait states", last_waits));
    write_register(BUDGET_OFFSET, 32'd1500);
    check_register(BUDGET_OFFSET, 32'h1FFF, 32'd1500, "BUDGET");

    // core, div2 and div4 come out of reset on scan_clk
    wait_core_up("first core reset");
    for (int e = 0; e < 8; e++) begin
      write_register(MAP_CLASS_OFFSET, 32'(e % 4));
      write_register(MAP_BASE + 16'(4 * e), 32'hFFFF_FFFF >> e);
    end
    for (int e = 0; e < 8; e++) begin
      read_register(MAP_BASE + 16'(4 * e), value);
      if (value != 32'hFFFF_FFFF >> e)
        fail($sformatf("map entry %0d reads %08x", e, value));
    end
    write_register(COEFFICIENT_BASE + 16'(8 * 9), 32'h1234_5678);
    write_register(COEFFICIENT_BASE + 16'(8 * 9 + 4), 32'h9ABC_DEF0);
    read_register(COEFFICIENT_BASE + 16'(8 * 9), value);
    word[31:0] = value;
    read_register(COEFFICIENT_BASE + 16'(8 * 9 + 4), value);
    word[63:32] = value;
    if (word != 64'h9ABC_DEF0_1234_5678)
      fail($sformatf("coefficient word 9 reads %016x", word));

    core_reset_pulse();
    wait_core_up("second core reset");

    // samples offered while scan_clk rests must not be taken
    scan_align();
    #(HOLD);
    scan_running = 0;
    samples_on_core = 1;
    samples_left = 2048;
    wait (samples_left == 0);
    @(posedge core_clk);
    samples_on_core = 0;
    #(20 * NS);
    scan_running = 1;
    repeat (600) @(posedge scan_clk);
    if (frame_count != 0)
      fail($sformatf("%0d frames delivered from samples offered while scan_clk was stopped", frame_count));
    check_register(FRAMES_OFFSET, 32'hFFFF, 0, "FRAMES after samples with scan_clk stopped");
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS after samples with scan_clk stopped");

    // samples on scan_clk at the bank rate make frames
    samples_left = 1024;
    wait (samples_left == 0);
    repeat (1500) @(posedge scan_clk);
    if (frame_count != 4)
      fail($sformatf("%0d frames delivered from 1,024 samples, 4 expected", frame_count));
    check_register(FRAMES_OFFSET, 32'hFFFF, 4, "FRAMES");
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS");
    note($sformatf("%0d frames of %0d words delivered", frame_count, word_count));
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "scan_clock";
    fork
      begin
        #(100 * US);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "scan_clock": run_scan_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
