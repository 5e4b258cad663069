`timescale 1ps / 1ps

// core_clk follows +period_ns, so its delays are only known at run time
// verilator lint_off ZERODLY

module sbc_tb;
  import sbc_tb_model::*;

  localparam bit [15:0] ID_OFFSET = 16'h0000;
  localparam bit [15:0] CTRL_OFFSET = 16'h0004;
  localparam bit [15:0] STATUS_OFFSET = 16'h0008;
  localparam bit [15:0] BUDGET_OFFSET = 16'h000C;
  localparam bit [15:0] RATE_OFFSET = 16'h0010;
  localparam bit [15:0] CLASS_BIAS_OFFSET = 16'h0014;
  localparam bit [15:0] MAP_CLASS_OFFSET = 16'h0018;
  localparam bit [15:0] MAP_READ_CLASS_OFFSET = 16'h001C;
  localparam bit [15:0] FRAMES_OFFSET = 16'h0020;
  localparam bit [15:0] DROPPED_OFFSET = 16'h0024;
  localparam bit [15:0] OVERRUNS_OFFSET = 16'h0028;
  localparam bit [15:0] FILL_OFFSET = 16'h002C;
  localparam bit [15:0] MAP_BASE = 16'h0400;
  localparam bit [15:0] COEFFICIENT_BASE = 16'h1000;

  localparam int SWAP_PENDING = 0;
  localparam int ACTIVE_SET = 1;
  localparam int CORE_DOWN = 2;
  localparam int OVERRUN = 9;

  localparam bit [31:0] SWAP_REQUEST = 32'h001;
  localparam bit [31:0] IRQ_DROP = 32'h100;
  localparam bit [31:0] IRQ_OVERRUN = 32'h200;
  localparam bit [31:0] IRQ_SWAP = 32'h400;
  localparam bit [31:0] ID_VALUE = 32'h53420001;

  localparam real NS = 1000.0;
  localparam real US = 1000000.0;
  localparam real HOLD = 100.0;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [11:0] adc_data = 0;
  logic adc_valid = 0;
  logic link_clk = 0;
  logic link_rst_n = 0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 0;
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
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  // single slave, so its own hreadyout closes the loop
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
  // a stopped clock rests low
  real core_period = 1000.0;
  realtime hclk_edge = -1.0;
  bit core_stopped = 0;
  bit hclk_stopped = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * NS;
    #300;
    forever begin
      if (core_stopped)
        wait (!core_stopped);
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
      if (hclk_stopped)
        wait (!hclk_stopped);
      hclk_edge = $realtime;
      hclk = 1;
      #2500;
      hclk = 0;
      #2500;
    end
  end

  // scan_clk runs in the test-mode run only, where the bus master and the receiver follow it
  bit scan_running = 0;
  bit on_scan_clock = 0;
  realtime scan_edge = -1.0;

  initial begin
    #4410;
    forever begin
      if (!scan_running)
        wait (scan_running);
      scan_edge = $realtime;
      scan_clk = 1;
      #5000;
      scan_clk = 0;
      #5000;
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

  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // case files
  bit [63:0] first_set [128];
  bit [63:0] second_set [128];
  bit [63:0] third_set [128];
  bit [63:0] outer_set [128];
  bit [11:0] workload_samples [4096];
  bit [33:0] workload_map [256];
  bit [32:0] expected_words [4096];
  int expected_count = 0;

  // expected sram contents
  bit [63:0] coefficient_sets [2][128];
  int active_set = 0;

  initial begin
    for (int i = 0; i < 4096; i++)
      expected_words[i] = 33'h1_0000_0000;
    $readmemh("tests/cases/prototype.hex", first_set);
    $readmemh("tests/cases/workload_input.hex", workload_samples);
    $readmemh("tests/cases/workload_map.hex", workload_map);
    $readmemh("tests/cases/workload_expected.hex", expected_words);
    while (expected_count < 4096 && !expected_words[expected_count][32])
      expected_count++;

    // second prototype moves every band to its mirror image, so a frame made with the wrong set cannot pass
    for (int w = 0; w < 128; w++)
      for (int lane = 0; lane < 4; lane++) begin
        bit signed [15:0] tap;
        tap = first_set[w][16 * lane +: 16];
        if (lane % 2 == 1)
          tap = (tap == -16'sd32768) ? 16'sd32767 : -tap;
        second_set[w][16 * lane +: 16] = tap;
      end

    // third prototype negates every tap, so its codes differ from the first's in sign
    for (int w = 0; w < 128; w++)
      for (int lane = 0; lane < 4; lane++) begin
        bit signed [15:0] tap;
        tap = first_set[w][16 * lane +: 16];
        third_set[w][16 * lane +: 16] = (tap == -16'sd32768) ? 16'sd32767 : -tap;
      end

    // outer prototype: the first with large taps 448 to 511, which weigh the oldest samples of a pair, so that
    // a history word overwritten before its read changes every band of the block
    outer_set = first_set;
    for (int w = 112; w < 128; w++)
      for (int lane = 0; lane < 4; lane++)
        outer_set[w][16 * lane +: 16] = ((w + lane) % 2 == 0) ? 16'sd6000 : -16'sd6000;
  end

  // stream monitor
  class received_frame;
    bit [31:0] words[$];
    realtime first_time;
  endclass

  received_frame frames[$];
  received_frame open_frame;
  int frame_count = 0;
  int open_words = 0;
  int open_length = 0;
  int cut_frames = 0;
  bit monitor_on = 0;
  bit seeking_sync = 0;
  int link_reset_edges = 0;
  bit held_valid = 0;
  bit [31:0] held_data = 0;
  bit held_last = 0;
  realtime read_times[$];

  function automatic void take_word(bit [31:0] data, bit last);
    bit expected_last;
    if (open_frame == null) begin
      if (data != SYNC_WORD) begin
        if (!seeking_sync)
          fail($sformatf("frame starts with %08x instead of the sync word", data));
        seeking_sync = 1;
        return;
      end
      seeking_sync = 0;
      open_frame = new();
      open_frame.first_time = $realtime;
      open_length = 0;
    end

    // buffer words read
    if (open_frame.words.size() % 2 == 0)
      read_times.push_back($realtime);
    open_frame.words.push_back(data);
    open_words = open_frame.words.size();
    if (open_words == 2) begin
      open_length = int'(data[15:0]);
      if (open_length < 4 || open_length > 142)
        fail($sformatf("frame %0d has length %0d", data[31:16], open_length));
    end

    expected_last = (open_words >= 2 && open_words == open_length);
    if (last != expected_last)
      fail($sformatf("m_axis_tlast is %0d on word %0d of a %0d-word frame", last, open_words, open_length));
    if (last || expected_last || open_words >= 142) begin
      frames.push_back(open_frame);
      frame_count = frames.size();
      open_frame = null;
      open_words = 0;
    end
  endfunction

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_reset_edges++;
      if (monitor_on && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid high at link_clk edge %0d while link_rst_n is low", link_reset_edges));
      if (open_frame != null) begin
        cut_frames++;
        open_frame = null;
        open_words = 0;
      end
      seeking_sync = 0;
      held_valid = 0;
    end else begin
      link_reset_edges = 0;
      if (monitor_on) begin
        if (held_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
          fail("stream word changed or withdrawn before it moved");
        if (open_frame != null && m_axis_tready && m_axis_tvalid !== 1'b1)
          fail($sformatf("gap after word %0d of a frame", open_words));
        held_valid = (m_axis_tvalid === 1'b1) && !m_axis_tready;
        held_data = m_axis_tdata;
        held_last = m_axis_tlast;
        if (m_axis_tvalid === 1'b1 && m_axis_tready)
          take_word(m_axis_tdata, m_axis_tlast);
      end
    end
  end

  // receiver on scan_clk, always ready
  // In test mode the divided domains take each held value twice, so lengths and codes are not meaningful
  // and a frame ends at m_axis_tlast alone.
  always @(posedge scan_clk)
    if (on_scan_clock && link_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (open_frame == null) begin
        if (m_axis_tdata != SYNC_WORD)
          fail($sformatf("frame starts with %08x instead of the sync word", m_axis_tdata));
        open_frame = new();
        open_frame.first_time = $realtime;
      end
      open_frame.words.push_back(m_axis_tdata);
      if (m_axis_tlast === 1'b1 || open_frame.words.size() >= 142) begin
        frames.push_back(open_frame);
        frame_count = frames.size();
        open_frame = null;
      end
    end

  function automatic int words_read_by(realtime moment);
    int count = 0;
    foreach (read_times[i])
      if (read_times[i] <= moment)
        count++;
    return count;
  endfunction

  // receiver back-pressure
  int tready_mode = 1;
  int tready_duty = 50;
  int burst_left = 0;
  bit burst_state = 0;
  bit [31:0] tready_state = 32'h2545_F491;

  always @(posedge link_clk) begin
    bit next_ready;
    case (tready_mode)
      0: next_ready = 0;
      1: next_ready = 1;
      default: begin
        if (burst_left == 0) begin
          tready_state = next_random(tready_state);
          burst_state = (tready_state % 100) < tready_duty;
          tready_state = next_random(tready_state);
          burst_left = 1 + int'(tready_state % 24);
        end
        next_ready = burst_state;
        burst_left--;
      end
    endcase
    m_axis_tready <= next_ready;
  end

  // converter
  frame_model epoch_model = new();
  int rate_numerator = 0;
  int rate_denominator = 1;
  int rate_accumulator = 0;
  int sample_limit = 0;
  int sample_count = 0;
  realtime offer_time[$];
  int stimulus_offset = 0;
  bit stimulus_shaped = 0;
  int silence_from = -1;
  int click_sample = -1;
  bit [11:0] click_height = 0;
  bit [31:0] noise_state = 32'h1357_9BDF;

  function automatic bit [11:0] stimulus(int number);
    bit signed [11:0] value = workload_samples[(number + stimulus_offset) % 4096];
    if (silence_from >= 0 && number >= silence_from)
      return (number == click_sample) ? click_height : 12'd0;
    if (stimulus_shaped)
      value = value >>> ((number / 256) % 3);
    return value;
  endfunction

  // a planned pattern, one bit a core cycle, takes precedence over the rate
  bit offer_pattern [$];
  int pattern_next = 0;

  always @(posedge core_clk) begin
    bit offer;
    offer = 0;
    if (pattern_next < offer_pattern.size()) begin
      offer = offer_pattern[pattern_next];
      pattern_next++;
    end else if (sample_count < sample_limit) begin
      rate_accumulator += rate_numerator;
      if (rate_accumulator >= rate_denominator) begin
        rate_accumulator -= rate_denominator;
        offer = 1;
      end
    end
    noise_state = next_random(noise_state);
    if (offer) begin
      bit [11:0] value;
      value = stimulus(sample_count);
      adc_data <= value;
      adc_valid <= 1'b1;
      epoch_model.add_sample(value);
      offer_time.push_back($realtime + core_period);
      sample_count++;
    end else begin
      adc_data <= noise_state[11:0];
      adc_valid <= 1'b0;
    end
  end

  task automatic start_samples(int numerator, int denominator, int limit);
    rate_numerator = numerator;
    rate_denominator = denominator;
    sample_limit = limit;
  endtask

  task automatic wait_samples(int count);
    while (sample_count < count)
      @(posedge core_clk);
  endtask

  function automatic void new_epoch();
    epoch_model = new();
    sample_count = 0;
    sample_limit = 0;
    rate_accumulator = 0;
    offer_time.delete();
    offer_pattern.delete();
    pattern_next = 0;
  endfunction

  // ahb-lite master
  int last_waits = 0;

  task automatic bus_cycle();
    if (on_scan_clock)
      @(posedge scan_clk);
    else
      @(posedge hclk);
  endtask

  function automatic bit on_bus_edge();
    return $realtime == (on_scan_clock ? scan_edge : hclk_edge);
  endfunction

  task automatic ahb_align();
    if (!on_bus_edge())
      bus_cycle();
  endtask

  // bus outputs change a short hold time after the hclk edge, so no sampling race is possible
  task automatic drive_bus(bit select, bit [15:0] address, bit [1:0] kind, bit write, bit [2:0] size,
                           bit [31:0] data);
    if (on_bus_edge())
      #(HOLD);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = kind;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = data;
  endtask

  task automatic drive_idle(bit [31:0] data);
    drive_bus(1'b0, ahb_haddr, 2'b00, 1'b0, 3'd2, data);
  endtask

  task automatic drive_hresetn(bit value);
    if (on_bus_edge())
      #(HOLD);
    hresetn = value;
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              input bit [2:0] size, output bit [31:0] read_data, output bit error);
    int waits = 0;
    bit error_cycle = 0;
    ahb_align();
    drive_bus(1'b1, address, 2'b10, write, size, ahb_hwdata);
    bus_cycle();
    while (!ahb_hready && waits < 200) begin
      waits++;
      bus_cycle();
    end

    drive_idle(write ? data : 32'h0);
    waits = 0;
    forever begin
      bus_cycle();
      if (ahb_hreadyout === 1'b1)
        break;
      if (error_cycle)
        fail($sformatf("ERROR first cycle at %04x not followed by its second", address));
      error_cycle = (ahb_hresp === 1'b1);
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer at %04x held for 200 hclk cycles", address));
        break;
      end
    end
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    if (error && !error_cycle)
      fail($sformatf("ERROR at %04x without the two-cycle response", address));
    if (!error && error_cycle)
      fail($sformatf("ERROR first cycle at %04x ended as OKAY", address));
    last_waits = waits;
  endtask

  function automatic bit register_space(bit [15:0] address);
    return address < MAP_BASE || (address >= 16'h0800 && address < COEFFICIENT_BASE) || address >= 16'h1400;
  endfunction

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (error)
      fail($sformatf("write of %08x to %04x ended with ERROR", data, address));
    else if (register_space(address) && last_waits != 0)
      fail($sformatf("write to %04x took %0d wait states", address, last_waits));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
    if (error)
      fail($sformatf("read of %04x ended with ERROR", address));
    else if (register_space(address) && last_waits != 0)
      fail($sformatf("read of %04x took %0d wait states", address, last_waits));
  endtask

  task automatic expect_error(bit write, bit [15:0] address, bit [31:0] data, int most_waits, string what);
    bit [31:0] unused;
    bit error;
    ahb_transfer(write, address, data, 3'd2, unused, error);
    if (!error)
      fail($sformatf("%s ended with OKAY instead of ERROR", what));
    else if (last_waits > most_waits)
      fail($sformatf("%s took %0d cycles to end with ERROR", what, last_waits));
  endtask

  task automatic check_register(bit [15:0] address, bit [31:0] mask, bit [31:0] expected, string name);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08x, %08x expected in %08x", name, value, expected, mask));
  endtask

  task automatic write_map(int entry, bit [33:0] value);
    write_register(MAP_CLASS_OFFSET, {30'b0, value[33:32]});
    write_register(MAP_BASE + 16'(4 * entry), value[31:0]);
  endtask

  task automatic read_map(int entry, output bit [33:0] value);
    bit [31:0] mask;
    bit [31:0] class_code;
    read_register(MAP_BASE + 16'(4 * entry), mask);
    read_register(MAP_READ_CLASS_OFFSET, class_code);
    value = {class_code[1:0], mask};
  endtask

  task automatic write_coefficient(int address, bit [63:0] value);
    write_register(COEFFICIENT_BASE + 16'(8 * address), value[31:0]);
    write_register(COEFFICIENT_BASE + 16'(8 * address + 4), value[63:32]);
  endtask

  task automatic read_coefficient(int address, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    read_register(COEFFICIENT_BASE + 16'(8 * address), low);
    read_register(COEFFICIENT_BASE + 16'(8 * address + 4), high);
    value = {high, low};
  endtask

  task automatic load_coefficients(bit [63:0] words [128]);
    for (int w = 0; w < 128; w++)
      write_coefficient(w, words[w]);
    coefficient_sets[1 - active_set] = words;
  endtask

  task automatic read_status(output bit [31:0] status);
    read_register(STATUS_OFFSET, status);
  endtask

  task automatic wait_status_bit(int index, bit value, real timeout, string what);
    realtime limit = $realtime + timeout;
    bit [31:0] status;
    forever begin
      read_status(status);
      if (status[index] == value)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS bit %0d stayed %0d", what, index, !value));
        break;
      end
      repeat (4) bus_cycle();
    end
  endtask

  // swap taken at a frame start
  task automatic wait_swap(int first_pair_sample, string what);
    wait_status_bit(SWAP_PENDING, 1'b0, 3 * US, what);
    if (first_pair_sample >= offer_time.size() || $realtime < offer_time[first_pair_sample])
      fail($sformatf("%s taken before sample %0d started its frame", what, first_pair_sample));
  endtask

  task automatic wait_core_up();
    wait_status_bit(CORE_DOWN, 1'b0, 5.0 * US, "core did not come up");
  endtask

  task automatic request_swap();
    write_register(CTRL_OFFSET, ctrl_enables | SWAP_REQUEST);
  endtask

  task automatic wait_frames(int count, real timeout);
    realtime limit = $realtime + timeout;
    while (frame_count < count && $realtime < limit)
      @(posedge link_clk);
    if (frame_count < count)
      fail($sformatf("%0d frames expected, %0d received", count, frame_count));
  endtask

  // settings and bring-up
  int budget = 2048;
  bit [31:0] rate_setting = 0;
  bit [31:0] class_bias = 0;
  bit [31:0] ctrl_enables = 0;
  bit [33:0] map_plan [256];

  task automatic configure();
    write_register(BUDGET_OFFSET, 32'(budget));
    write_register(RATE_OFFSET, rate_setting);
    write_register(CLASS_BIAS_OFFSET, class_bias);
    write_register(CTRL_OFFSET, ctrl_enables);
  endtask

  task automatic release_resets();
    #(100 * NS);
    monitor_on = 1;
    #(37.31 * NS);
    link_rst_n = 1;
    #(11.17 * NS);
    core_rst_n = 1;
    @(posedge hclk);
    drive_hresetn(1'b1);
    @(posedge hclk);
  endtask

  task automatic assert_core_reset();
    sample_limit = sample_count;
    @(posedge core_clk);
    #(core_period * 0.41);
    core_rst_n = 0;
    new_epoch();
  endtask

  task automatic pulse_core_reset(real length);
    assert_core_reset();
    #(length);
    core_rst_n = 1;
  endtask

  task automatic pulse_link_reset(real length, real phase, output bit valid);
    @(posedge link_clk);
    #(phase);
    valid = m_axis_tvalid;
    link_rst_n = 0;
    #(length);
    link_rst_n = 1;
  endtask

  task automatic bring_up(int entries, bit load_set);
    bit [31:0] value;
    bit [33:0] entry;
    bit [63:0] word;

    release_resets();
    wait_core_up();
    check_register(ID_OFFSET, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_status(value);
    if (value[ACTIVE_SET] != 0)
      fail("ACTIVE_SET is not 0 after the first reset");
    active_set = 0;
    configure();

    for (int e = 0; e < entries; e++)
      write_map(e, map_plan[e]);
    for (int e = 0; e < entries; e += 7) begin
      read_map(e, entry);
      if (entry != map_plan[e])
        fail($sformatf("map entry %0d reads %09x, %09x written", e, entry, map_plan[e]));
    end

    if (load_set) begin
      load_coefficients(first_set);
      for (int w = 0; w < 128; w += 31) begin
        read_coefficient(w, word);
        if (word != first_set[w])
          fail($sformatf("coefficient word %0d reads %016x, %016x written", w, word, first_set[w]));
      end
    end

    // frame 0 takes its entry when the core leaves reset, so reset the core once the map is loaded
    pulse_core_reset(120 * NS);
    wait_core_up();
  endtask

  // frame checks
  function automatic int header_number(received_frame frame);
    return (frame.words.size() > 1) ? int'(frame.words[1][31:16]) : -1;
  endfunction

  function automatic bit [33:0] header_entry(received_frame frame);
    return (frame.words.size() > 3) ? {frame.words[3][31:30], frame.words[2]} : 34'h0;
  endfunction

  function automatic int header_pool(received_frame frame);
    return (frame.words.size() > 3) ? int'(frame.words[3][16:4]) : -1;
  endfunction

  function automatic bit header_drop(received_frame frame);
    return (frame.words.size() > 3) ? frame.words[3][1] : 1'b0;
  endfunction

  function automatic bit header_overrun(received_frame frame);
    return (frame.words.size() > 3) ? frame.words[3][0] : 1'b0;
  endfunction

  function automatic bit check_frame(received_frame frame, frame_model model, int set, int number,
                                     bit [33:0] entry, int pool, bit drop, bit overrun, string label);
    if (frame.words.size() < 4) begin
      fail($sformatf("%s: frame of %0d words", label, frame.words.size()));
      return 0;
    end
    if (256 * number + 255 >= model.samples.size()) begin
      fail($sformatf("%s: frame %0d needs samples that were never offered", label, number));
      return 0;
    end
    for (int w = 0; w < 128; w++)
      model.load_word(w, coefficient_sets[set][w]);
    model.build(number, entry[31:0], entry[33:32], class_bias, pool, drop, overrun);
    for (int i = 0; i < model.words.size() && i < frame.words.size(); i++)
      if (frame.words[i] != model.words[i]) begin
        fail($sformatf("%s: frame %0d word %0d is %08x, %08x expected", label, number, i,
                       frame.words[i], model.words[i]));
        return 0;
      end
    if (frame.words.size() != model.words.size()) begin
      fail($sformatf("%s: frame %0d has %0d words, %0d expected", label, number,
                     frame.words.size(), model.words.size()));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit check_numbered(int index, int number, string label);
    if (index >= frames.size()) begin
      fail($sformatf("%s: frame %0d never arrived", label, number));
      return 0;
    end
    if (header_number(frames[index]) != number) begin
      fail($sformatf("%s: frame %0d arrived where %0d was expected", label, header_number(frames[index]), number));
      return 0;
    end
    return 1;
  endfunction

  // planned frames of one epoch
  function automatic void check_run(int first, int count, frame_model model, int set, string label);
    for (int f = 0; f < count; f++)
      if (check_numbered(first + f, f, label))
        void'(check_frame(frames[first + f], model, set, f, map_plan[f], budget, 0, 0, label));
  endfunction

  // model against the case files
  function automatic void check_model();
    frame_model model = new();
    int position = 0;
    for (int w = 0; w < 128; w++)
      model.load_word(w, first_set[w]);
    for (int n = 0; n < 4096; n++)
      model.add_sample(workload_samples[n]);
    for (int f = 0; f < 16; f++) begin
      model.build(f, workload_map[f][31:0], workload_map[f][33:32], 32'h0C080400, 3072, 0, 0);
      foreach (model.words[i]) begin
        if (position >= expected_count || model.words[i] != expected_words[position][31:0]) begin
          fail($sformatf("reference model gives %08x for expected word %0d", model.words[i], position));
          return;
        end
        position++;
      end
    end
    if (position != expected_count)
      fail($sformatf("reference model gives %0d words, the case file %0d", position, expected_count));
  endfunction

  // workload
  task automatic run_workload();
    int position = 0;
    int mismatches = 0;
    budget = 3072;
    class_bias = 32'h0C080400;
    for (int e = 0; e < 256; e++)
      map_plan[e] = workload_map[e];
    if (expected_count == 0)
      fail("tests/cases/workload_expected.hex is empty");
    check_model();

    bring_up(17, 1);
    request_swap();
    tready_mode = 1;
    start_samples(4096, 10000, 4096);
    wait_frames(16, 16 * US);

    foreach (frames[f])
      foreach (frames[f].words[i]) begin
        if (position >= expected_count || frames[f].words[i] != expected_words[position][31:0]) begin
          if (mismatches < 8)
            fail($sformatf("stream word %0d (frame %0d word %0d) is %08x, %08x expected", position,
                           f, i, frames[f].words[i], expected_words[position][31:0]));
          mismatches++;
        end
        position++;
      end
    if (position != expected_count)
      fail($sformatf("%0d stream words received, %0d expected", position, expected_count));
    note($sformatf("%0d stream words compared, %0d differ", position, mismatches));

    #(1 * US);
    if (frame_count != 16)
      fail($sformatf("%0d frames received, 16 expected", frame_count));
    check_register(STATUS_OFFSET, 32'h707, 32'h402, "STATUS");
    check_register(FRAMES_OFFSET, 32'hFFFF, 16, "FRAMES");
    check_register(DROPPED_OFFSET, 32'hFFFF, 0, "DROPPED");
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS");
  endtask

  // sustained rate
  task automatic run_sustained();
    real period;
    real mean_time;
    real covariance;
    real spread;
    real deviation;
    budget = 3072;
    class_bias = 32'h0C080400;
    for (int e = 0; e < 256; e++)
      map_plan[e] = workload_map[e];

    bring_up(18, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;

    // 8 samples in 15 cycles outruns the bank by 4.3 samples a pair, so the backlog stays below 300 for 16 frames
    start_samples(8, 15, 16 * 256);
    wait_frames(16, 14 * US);

    // least-squares period of the frame starts, because each start also moves with its frame's packing time
    if (frame_count >= 16) begin
      mean_time = 0.0;
      covariance = 0.0;
      spread = 0.0;
      deviation = 0.0;
      for (int f = 1; f < 16; f++)
        mean_time += frames[f].first_time / 15.0;
      for (int f = 1; f < 16; f++) begin
        covariance += (f - 8.0) * (frames[f].first_time - mean_time);
        spread += (f - 8.0) * (f - 8.0);
      end
      period = covariance / spread;
      for (int f = 1; f < 16; f++) begin
        real residual = frames[f].first_time - mean_time - (f - 8.0) * period;
        if (residual < 0)
          residual = -residual;
        if (residual > deviation)
          deviation = residual;
      end
      $display("FIGURE bank_msps %0.2f", 256.0 * US / period);
      note($sformatf("frames 1 to 15 start every %0.2f ns, at most %0.1f ns off that line", period / NS,
                     deviation / NS));
    end
    check_run(0, 16, epoch_model, 1, "sustained");
    #(1 * US);
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS");
    check_register(STATUS_OFFSET, 32'h200, 0, "STATUS.OVERRUN");
  endtask

  // overrun
  // bench pair schedule: a pair starts PAIR_LATENCY core cycles after its newest sample is offered, or 128 cycles
  // after the previous pair, whichever is later. Stimulus that depends on it leaves three idle cycles around the
  // start that matters, so a latency one cycle either way changes nothing.
  localparam int PAIR_LATENCY = 4;
  localparam int OVERRUN_CASES = 10;

  typedef struct {
    int cycle;
    int taken;
    int accumulator;
    int pairs;
  } plan_state;

  int plan_take [];
  int plan_start [];
  bit plan_offer [];

  function automatic void plan_step(inout plan_state state, input bit offer);
    plan_offer[state.cycle] = offer;
    if (offer) begin
      plan_take[state.taken] = state.cycle;
      state.taken++;
    end
    while (64 * state.pairs + 63 < state.taken) begin
      int start = plan_take[64 * state.pairs + 63] + PAIR_LATENCY;
      if (state.pairs > 0 && start < plan_start[state.pairs - 1] + 128)
        start = plan_start[state.pairs - 1] + 128;
      plan_start[state.pairs] = start;
      state.pairs++;
    end
    state.cycle++;
  endfunction

  // numerator in 10,000ths of a sample a cycle
  function automatic void plan_rate(inout plan_state state, input int numerator);
    state.accumulator += numerator;
    if (state.accumulator >= 10000) begin
      state.accumulator -= 10000;
      plan_step(state, 1'b1);
    end else
      plan_step(state, 1'b0);
  endfunction

  // converter rate, then one sample a cycle until the last pair of the frame will start with the given backlog,
  // idle for the three cycles around its start, one sample a cycle for 130 cycles from there, and 200 MS/s until
  // no pair waits. The burst starts as late as still reaches the backlog before that pair starts.
  function automatic bit plan_overrun_case(inout plan_state state, input int frame, input int backlog);
    int last_pair = 4 * frame + 3;
    int target = 64 * last_pair + 64 + backlog;
    int best = -1;
    int best_idle = 1 << 30;
    plan_state trial;
    for (int delay = 0; delay < 2000; delay++) begin
      int idle;
      trial = state;
      repeat (delay) plan_rate(trial, 4096);
      while (trial.taken < target)
        plan_step(trial, 1'b1);
      idle = plan_start[last_pair] - 2 - (trial.cycle - 1);
      if (idle < -200)
        break;
      if (idle >= 0 && idle <= best_idle) begin
        best = delay;
        best_idle = idle;
      end
    end
    if (best < 0)
      return 0;

    repeat (best) plan_rate(state, 4096);
    while (state.taken < target)
      plan_step(state, 1'b1);
    while (state.cycle <= plan_start[last_pair] + 1)
      plan_step(state, 1'b0);
    repeat (130) plan_step(state, 1'b1);
    do
      plan_rate(state, 2000);
    while (plan_start[state.pairs - 1] + 128 > state.cycle);
    repeat (300) plan_rate(state, 4096);
    return 1;
  endfunction

  // pairs whose oldest word is overwritten, from the samples as offered
  localparam int OVERWRITTEN = 2;
  localparam int BORDERLINE = 1;

  function automatic void pair_overruns(int pairs, output int verdict [], output int margin [],
                                        output int backlog []);
    realtime start = 0;
    verdict = new[pairs];
    margin = new[pairs];
    backlog = new[pairs];
    for (int p = 0; p < pairs; p++) begin
      int newest = 64 * p + 63;
      realtime ready = offer_time[newest] + PAIR_LATENCY * core_period;
      start = (p == 0 || ready > start + 128 * core_period) ? ready : start + 128 * core_period;
      backlog[p] = 0;
      for (int n = newest + 1; n < offer_time.size() && offer_time[n] <= start - 2 * core_period; n++)
        backlog[p]++;
      // sample n_B + 480 is written two cycles after it is offered; the pair reads its oldest word in cycle 127
      if (newest + 480 >= offer_time.size())
        margin[p] = -1000;
      else
        margin[p] = int'((start + 127 * core_period - offer_time[newest + 480] - 2 * core_period) / core_period);
      verdict[p] = (margin[p] >= 3) ? OVERWRITTEN : (margin[p] > -3) ? BORDERLINE : 0;
    end
  endfunction

  task automatic run_overrun();
    bit [31:0] value;
    realtime limit;
    realtime status_seen = 0;
    realtime count_seen = 0;
    realtime earliest;
    int expected_flags [4] = '{0, 1, 0, 0};
    plan_state plan = '{0, 0, 0, 0};
    int case_frames [OVERRUN_CASES];
    int frames_planned;
    int first;
    int verdict [];
    int margin [];
    int backlog [];
    int overwritten_pairs = 0;
    int borderline_pairs = 0;
    int flagged = 0;
    budget = 2048;
    class_bias = 0;
    ctrl_enables = IRQ_OVERRUN;
    stimulus_offset = 1357;
    for (int e = 0; e < 64; e++)
      map_plan[e] = {2'(e), 32'hFFFF_FFFF};

    bring_up(64, 0);
    load_coefficients(outer_set);
    request_swap();
    active_set = 1;
    tready_mode = 1;
    // pair 0 starts 67 ns after the first sample, so give the request time to reach the core
    #(100 * NS);

    // one sample a cycle: pair p starts with a backlog of about 64p, and sample n_B + 480 arrives 480 - 64p cycles
    // after its start, so it is written before the pair's last cycle (127) for pairs 6 and 7, by 33 and 97 cycles.
    // Pair 5 misses by 31 cycles, and from pair 8 on sample n_B + 480 never comes, because the input stops at
    // sample 1023. Frame 1 alone carries the flag, OVERRUNS ends at 2, and frames 0, 2 and 3 are exact.
    start_samples(1, 1, 1024);
    limit = $realtime + 8 * US;
    while (frame_count < 4 && $realtime < limit) begin
      read_status(value);
      if (value[OVERRUN] && status_seen == 0)
        status_seen = $realtime;
      read_register(OVERRUNS_OFFSET, value);
      if (value[15:0] != 0 && count_seen == 0)
        count_seen = $realtime;
    end
    wait_frames(4, 1 * US);

    earliest = offer_time[63] + 7 * 128 * core_period;
    if (status_seen == 0 || count_seen == 0)
      fail("overrun never reported while the frames were made");
    if (status_seen != 0 && status_seen < earliest)
      fail($sformatf("STATUS.OVERRUN seen %0.1f ns before pair 6 can end", (earliest - status_seen) / NS));
    if (count_seen != 0 && count_seen < earliest)
      fail($sformatf("OVERRUNS counted %0.1f ns before pair 6 can end", (earliest - count_seen) / NS));
    note($sformatf("pair 6 ends after %0.1f ns, STATUS.OVERRUN seen at %0.1f ns, OVERRUNS at %0.1f ns",
                   earliest / NS, status_seen / NS, count_seen / NS));

    for (int f = 0; f < 4; f++)
      if (check_numbered(f, f, "overrun")) begin
        if (int'(header_overrun(frames[f])) != expected_flags[f])
          fail($sformatf("frame %0d overrun flag is %0d", f, header_overrun(frames[f])));
        if (header_drop(frames[f]))
          fail($sformatf("frame %0d has the drop flag", f));
        if (header_entry(frames[f]) != map_plan[f])
          fail($sformatf("frame %0d carries entry %09x", f, header_entry(frames[f])));
        if (!header_overrun(frames[f]))
          void'(check_frame(frames[f], epoch_model, 1, f, map_plan[f], budget, 0, 0, "overrun"));
      end

    #(1 * US);
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 2, "OVERRUNS");
    check_register(STATUS_OFFSET, 32'h200, 32'h200, "STATUS.OVERRUN");
    if (irq !== 1'b1)
      fail("irq low with OVERRUN and IRQ_OVERRUN set");
    write_register(STATUS_OFFSET, 32'h200);
    check_register(STATUS_OFFSET, 32'h200, 0, "STATUS.OVERRUN after clearing");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq stays high after OVERRUN was cleared");

    // 16-bit codes in every band, so that any sample read wrongly shows in the codes
    budget = 8191;
    class_bias = 32'h3F3F_3F3F;
    assert_core_reset();
    write_register(BUDGET_OFFSET, 32'(budget));
    write_register(CLASS_BIAS_OFFSET, class_bias);
    #(120 * NS);
    core_rst_n = 1;
    wait_core_up();

    // the last pair of each case frame starts with a backlog of 396 to 414, below the start rule's 416 but
    // overwritten before its last cycle
    plan_take = new[40000];
    plan_start = new[700];
    plan_offer = new[80000];
    repeat (1300) plan_rate(plan, 4096);
    for (int k = 0; k < OVERRUN_CASES; k++) begin
      int frame = (plan.pairs + 8) / 4;
      while (!plan_overrun_case(plan, frame, 396 + 2 * k))
        frame++;
      case_frames[k] = frame;
    end
    frames_planned = case_frames[OVERRUN_CASES - 1] + 3;
    while (plan.taken < 256 * frames_planned)
      plan_rate(plan, 4096);
    if (frames_planned > 64)
      fail($sformatf("%0d frames planned, map written for 64", frames_planned));
    for (int i = 0; i < plan.cycle; i++)
      offer_pattern.push_back(plan_offer[i]);
    note($sformatf("%0d samples in %0d core cycles, %0d frames, overrun cases in frames %0d to %0d", plan.taken,
                   plan.cycle, frames_planned, case_frames[0], case_frames[OVERRUN_CASES - 1]));

    first = frame_count;
    wait_frames(first + frames_planned, 60 * US);
    #(1 * US);
    pair_overruns(4 * frames_planned, verdict, margin, backlog);

    // case set-up
    for (int k = 0; k < OVERRUN_CASES; k++) begin
      int last_pair = 4 * case_frames[k] + 3;
      int highest = 0;
      for (int p = last_pair - 3; p < last_pair; p++) begin
        if (backlog[p] > highest)
          highest = backlog[p];
        if (verdict[p] != 0)
          fail($sformatf("case %0d: pair %0d before the case pair is overwritten %0d cycles before its last cycle",
                         k, p, margin[p]));
      end
      if (backlog[last_pair] != 396 + 2 * k || highest > 416)
        fail($sformatf("case %0d: pair %0d starts with a backlog of %0d, %0d planned, earlier pairs up to %0d", k,
                       last_pair, backlog[last_pair], 396 + 2 * k, highest));
      note($sformatf("frame %0d: pair %0d starts with a backlog of %0d after pairs of up to %0d, overwritten %0d cycles before its last cycle",
                     case_frames[k], last_pair, backlog[last_pair], highest, margin[last_pair]));
    end

    for (int f = 0; f < frames_planned; f++) begin
      int overwritten = 0;
      int borderline = 0;
      int worst = -1;
      if (!check_numbered(first + f, f, "overrun by rate"))
        continue;
      for (int p = 4 * f; p < 4 * f + 4; p++) begin
        if (verdict[p] == OVERWRITTEN) begin
          overwritten++;
          worst = p;
        end
        if (verdict[p] == BORDERLINE)
          borderline++;
      end
      overwritten_pairs += overwritten;
      borderline_pairs += borderline;
      if (header_entry(frames[first + f]) != map_plan[f] || header_drop(frames[first + f]))
        fail($sformatf("frame %0d carries entry %09x and drop flag %0d", f, header_entry(frames[first + f]),
                       header_drop(frames[first + f])));
      if (header_overrun(frames[first + f])) begin
        flagged++;
        if (overwritten == 0 && borderline == 0)
          fail($sformatf("frame %0d carries the overrun flag with no pair overwritten", f));
      end else begin
        if (overwritten != 0)
          fail($sformatf("frame %0d has no overrun flag, pair %0d (backlog %0d at its start) overwritten %0d cycles before its last cycle",
                         f, worst, backlog[worst], margin[worst]));
        void'(check_frame(frames[first + f], epoch_model, 1, f, map_plan[f], budget, 0, 0, "overrun by rate"));
      end
    end
    note($sformatf("%0d pairs overwritten and %0d within 3 cycles of it, %0d frames flagged", overwritten_pairs,
                   borderline_pairs, flagged));
    read_register(OVERRUNS_OFFSET, value);
    if (int'(value[15:0]) < overwritten_pairs || int'(value[15:0]) > overwritten_pairs + borderline_pairs)
      fail($sformatf("OVERRUNS reads %0d with %0d pairs overwritten and %0d within 3 cycles of it", value[15:0],
                     overwritten_pairs, borderline_pairs));
    check_register(STATUS_OFFSET, 32'h200, 32'h200, "STATUS.OVERRUN after the rate cases");
  endtask

  // bank clock gating
  task automatic run_gating();
    bit [31:0] masks [19] = '{32'hFFFF_FFFF, 0, 32'h0F0F_00FF, 0, 32'hFFFF_FFFF, 0, 0, 32'h8000_0001,
                              0, 32'hFFFF_FFFF, 32'hFFFF_0000, 0, 0, 0, 32'h0001_0000, 0,
                              32'hFFFF_FFFF, 0, 32'hFFFF_FFFF};
    longint peak = 0;
    int factor;
    budget = 2048;
    class_bias = 32'h0C080400;
    stimulus_offset = 1111;
    stimulus_shaped = 1;
    for (int e = 0; e < 19; e++)
      map_plan[e] = {2'((e * 3) % 4), masks[e]};

    // Silence from frame 16, and in frame 18 a click that peaks bands 3, 12, 19 and 28 at 245,424 or
    // 245,425, just below the step of scale factor 49 (245,471), where bit 6 decides the comparison.
    silence_from = 16 * 256;
    click_sample = 18 * 256 + 1;
    click_height = 12'd2030;

    bring_up(19, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;

    start_samples(4096, 10000, 2048);
    wait_samples(2048);
    start_samples(1, 2, 19 * 256);
    wait_frames(19, 13 * US);
    check_run(0, 19, epoch_model, 1, "gating");

    // click still lands where intended
    epoch_model.build(18, map_plan[18][31:0], map_plan[18][33:32], class_bias, budget, 0, 0);
    for (int slot = 0; slot < 8; slot++)
      for (int band = 0; band < 32; band++) begin
        longint magnitude = (epoch_model.subband[slot][band] < 0) ? -epoch_model.subband[slot][band]
                                                                  : epoch_model.subband[slot][band];
        if (magnitude > peak)
          peak = magnitude;
      end
    factor = 0;
    while (peak > epoch_model.step[factor])
      factor++;
    if (peak[6] || (peak | 64) <= epoch_model.step[factor])
      fail($sformatf("click frame peaks at %0d, which bit 6 does not decide against step %0d", peak,
                     epoch_model.step[factor]));

    #(1 * US);
    if (frame_count != 19)
      fail($sformatf("%0d frames received, 19 expected", frame_count));
    check_register(FRAMES_OFFSET, 32'hFFFF, 19, "FRAMES");
  endtask

  // map writes racing the frame read
  localparam int EARLY = 0;
  localparam int SANDWICH = 1;
  localparam int BETWEEN = 2;
  localparam int RACE = 3;

  task automatic run_map_race();
    bit [33:0] fresh [16];
    int kinds [13] = '{0, EARLY, SANDWICH, BETWEEN, RACE, RACE, RACE, RACE, RACE, RACE, RACE, RACE, RACE};
    int offsets [13] = '{0, -200, -200, 0, -90, -55, -30, -12, -4, 8, 44, 60, -130};
    realtime write_start [13];
    realtime write_end [13];
    bit [33:0] entry;
    int old_seen = 0;
    int new_seen = 0;
    budget = 2048;
    class_bias = 32'h0C080400;
    stimulus_offset = 2222;
    for (int e = 0; e < 16; e++) begin
      bit [31:0] mask = {e[3:0], 28'h0F0_0FF0} ^ (32'h1 << e);
      map_plan[e] = {2'(e % 4), mask};
      fresh[e] = {2'((e + 1) % 4), ~mask};
    end

    bring_up(16, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;
    start_samples(4096, 10000, 14 * 256);

    // case f rewrites entry f + 1 around the read made when frame f's first pair starts
    for (int f = 1; f <= 12; f++) begin
      int reference = 256 * f + 63;
      int entry_number = f + 1;
      bit [15:0] address = MAP_BASE + 16'(4 * entry_number);
      case (kinds[f])
        SANDWICH: begin
          wait_samples(reference + offsets[f]);
          write_register(MAP_CLASS_OFFSET, {30'b0, fresh[entry_number][33:32]});
          write_start[f] = $realtime;
          write_register(address, fresh[entry_number][31:0]);
          write_end[f] = $realtime;
          write_register(MAP_CLASS_OFFSET, {30'b0, fresh[entry_number][33:32] ^ 2'b10});
        end
        BETWEEN: begin
          wait_samples(reference - 100);
          write_register(MAP_CLASS_OFFSET, {30'b0, fresh[entry_number][33:32]});
          wait_samples(reference + 100);
          write_start[f] = $realtime;
          write_register(address, fresh[entry_number][31:0]);
          write_end[f] = $realtime;
        end
        default: begin
          wait_samples(reference + offsets[f]);
          write_register(MAP_CLASS_OFFSET, {30'b0, fresh[entry_number][33:32]});
          write_start[f] = $realtime;
          write_register(address, fresh[entry_number][31:0]);
          write_end[f] = $realtime;
        end
      endcase
    end

    wait_frames(14, 6 * US);
    for (int f = 0; f < 14; f++) begin
      bit [33:0] old_entry = map_plan[f];
      bit [33:0] new_entry = fresh[f];
      bit [33:0] seen;
      bit must_old = (f < 2);
      bit must_new = 0;
      string outcome;
      if (!check_numbered(f, f, "map_race"))
        continue;
      seen = header_entry(frames[f]);
      outcome = (seen == new_entry) ? "new" : (seen == old_entry) ? "old" : "a wrong";
      if (f >= 2) begin
        realtime read_earliest = offer_time[256 * (f - 1) + 63];
        // the read follows the pair start by a few core and div2 cycles
        realtime read_latest = read_earliest + 100 * NS;
        must_new = write_end[f - 1] < read_earliest;
        must_old = write_start[f - 1] > read_latest;
        note($sformatf("entry %0d written from %0.1f to %0.1f ns after the earliest read, frame saw the %s entry",
                       f, (write_start[f - 1] - read_earliest) / NS, (write_end[f - 1] - read_earliest) / NS,
                       outcome));
      end
      if (seen == new_entry && f >= 2)
        new_seen++;
      else if (seen == old_entry)
        old_seen++;
      if (seen != old_entry && (f < 2 || seen != new_entry))
        fail($sformatf("frame %0d carries %09x, neither old %09x nor new %09x", f, seen, old_entry, new_entry));
      else if (must_old && seen != old_entry)
        fail($sformatf("frame %0d saw a map write that began after its read", f));
      else if (must_new && seen != new_entry)
        fail($sformatf("frame %0d missed a map write completed before its read", f));
      else
        void'(check_frame(frames[f], epoch_model, 1, f, seen, budget, 0, 0, "map_race"));
    end
    note($sformatf("%0d frames saw the old entry and %0d the new one", old_seen, new_seen));

    for (int e = 2; e < 14; e++) begin
      read_map(e, entry);
      if (entry != fresh[e])
        fail($sformatf("map entry %0d reads %09x, %09x expected", e, entry, fresh[e]));
    end
  endtask

  // coefficient swap
  task automatic run_swap();
    int sets [8] = '{1, 1, 1, 1, 1, 0, 1, 1};
    bit [31:0] masks [9] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 0, 0, 0, 32'hFFFF_FFFF, 32'h00FF_00FF,
                             32'hFFFF_FFFF, 32'hFFFF_FFFF};
    bit [63:0] word;
    bit [31:0] value;
    realtime limit;
    real run_period;
    bit swapped = 0;
    bit returned = 0;
    budget = 2048;
    class_bias = 32'h0C080400;
    ctrl_enables = IRQ_SWAP;
    stimulus_offset = 333;
    for (int e = 0; e < 9; e++)
      map_plan[e] = {2'(e % 4), masks[e]};

    bring_up(9, 1);
    check_register(STATUS_OFFSET, 32'h403, 0, "STATUS before the swap");

    // swap request without samples
    write_register(COEFFICIENT_BASE + 16'(8 * 5), 32'h1111_2222);
    request_swap();
    check_register(STATUS_OFFSET, 32'h403, 32'h001, "STATUS with the swap pending");
    expect_error(1'b1, COEFFICIENT_BASE + 16'(8 * 5), 32'h5555_6666, 8, "coefficient low-half write with a swap pending");
    expect_error(1'b1, COEFFICIENT_BASE + 16'(8 * 5 + 4), 32'h3333_4444, 8, "coefficient write with a swap pending");
    request_swap();
    #(1 * US);
    check_register(STATUS_OFFSET, 32'h403, 32'h001, "STATUS 1 us after the request");
    if (irq !== 1'b0)
      fail("irq high before any swap");
    read_coefficient(5, word);
    if (word != coefficient_sets[1][5])
      fail($sformatf("shadow word 5 reads %016x after the refused write", word));

    // one swap at frame 0
    tready_mode = 1;
    start_samples(4096, 10000, 512);
    wait_swap(63, "first swap");
    active_set = 1;
    check_register(STATUS_OFFSET, 32'h403, 32'h402, "STATUS after the first swap");
    if (irq !== 1'b1)
      fail("irq low after SWAP_DONE with IRQ_SWAP set");
    write_register(STATUS_OFFSET, 32'h400);
    check_register(STATUS_OFFSET, 32'h400, 0, "STATUS.SWAP_DONE after clearing");
    if (irq !== 1'b0)
      fail("irq stays high after SWAP_DONE was cleared");
    wait_frames(2, 3 * US);

    // second set, swap in an empty frame
    load_coefficients(second_set);
    start_samples(4096, 10000, 5 * 256 + 128);
    wait_samples(2 * 256 + 100);
    request_swap();
    check_register(STATUS_OFFSET, 32'h003, 32'h003, "STATUS with the second swap pending");
    expect_error(1'b1, COEFFICIENT_BASE + 16'(8 * 9 + 4), 32'h5555_6666, 8, "coefficient write with the second swap pending");
    wait_swap(3 * 256 + 63, "second swap");
    active_set = 0;
    check_register(STATUS_OFFSET, 32'h403, 32'h400, "STATUS after the second swap");

    // third swap with the input stopped
    wait_samples(5 * 256 + 128);
    #(300 * NS);
    request_swap();
    #(1 * US);
    check_register(STATUS_OFFSET, 32'h003, 32'h001, "STATUS with the third swap waiting for samples");
    start_samples(4096, 10000, 8 * 256);
    wait_swap(6 * 256 + 63, "third swap");
    active_set = 1;
    check_register(STATUS_OFFSET, 32'h003, 32'h002, "STATUS after the third swap");

    wait_frames(8, 4 * US);
    for (int f = 0; f < 8; f++)
      if (check_numbered(f, f, "swap"))
        void'(check_frame(frames[f], epoch_model, sets[f], f, map_plan[f], budget, 0, 0, "swap"));

    // Stop hclk while the core leaves reset and takes samples 0 to 62, and then core_clk while the bus side
    // sends the configuration and requests a swap. Restarted at 20 MHz, the core restores set 1 and swaps
    // to set 0 within one status transfer.
    assert_core_reset();
    #(120 * NS);
    @(posedge hclk);
    #(HOLD);
    hclk_stopped = 1;
    core_rst_n = 1;
    repeat (24) @(posedge core_clk);
    start_samples(1, 1, 63);
    wait_samples(63);
    repeat (10) @(posedge core_clk);
    #(core_period / 4.0);
    core_stopped = 1;
    hclk_stopped = 0;

    repeat (8) @(posedge hclk);
    core_stopped = 0;
    repeat (12) @(posedge core_clk);
    #(core_period / 4.0);
    start_samples(1, 1, 64);
    repeat (2) @(posedge core_clk);
    #(core_period / 4.0);
    core_stopped = 1;

    wait_core_up();
    request_swap();
    repeat (2) @(posedge hclk);
    run_period = core_period;
    core_period = 50 * NS;
    core_stopped = 0;

    // the set that was swapped out must not come back
    limit = $realtime + 1.5 * US;
    while ($realtime < limit) begin
      read_status(value);
      if (!value[SWAP_PENDING])
        swapped = 1;
      if (swapped && value[ACTIVE_SET] && !returned) begin
        fail("ACTIVE_SET shows set 1 again after the swap to set 0 was taken");
        returned = 1;
      end
    end
    if (!swapped)
      fail("swap after the core reset still pending after 1.5 us");
    active_set = 0;

    core_period = run_period;
    start_samples(4096, 10000, 256);
    wait_frames(9, 3 * US);
    if (check_numbered(8, 0, "swap after a core reset"))
      void'(check_frame(frames[8], epoch_model, 0, 0, map_plan[0], budget, 0, 0, "swap after a core reset"));
  endtask

  // back-pressure and rate control
  task automatic run_backpressure();
    int lengths [10];
    int used = 0;
    int held = 0;
    int sure_written = 0;
    int sure_dropped = 0;
    int missing = 0;
    int previous = -1;
    int target = 64;
    int gain = 4;
    int step;
    int lowest_pool = 8192;
    int highest_pool = -1;
    bit [31:0] value;
    int delivered_numbers [$];
    int delivered_words [$];
    budget = 3072;
    class_bias = 32'h0C080400;
    ctrl_enables = IRQ_DROP;
    stimulus_offset = 444;
    for (int e = 0; e < 256; e++)
      map_plan[e] = workload_map[e];

    bring_up(24, 1);
    request_swap();
    active_set = 1;

    // receiver stalled
    tready_mode = 0;
    start_samples(4096, 10000, 10 * 256);
    wait_samples(10 * 256);
    #(2 * US);
    if (frame_count != 0)
      fail("frames delivered while m_axis_tready was low");

    for (int f = 0; f < 10; f++) begin
      for (int w = 0; w < 128; w++)
        epoch_model.load_word(w, coefficient_sets[1][w]);
      epoch_model.build(f, map_plan[f][31:0], map_plan[f][33:32], class_bias, budget, 0, 0);
      lengths[f] = epoch_model.words.size();
    end
    // two words of slack for a stream that reads ahead
    for (int f = 0; f < 10; f++) begin
      int need = (lengths[f] + 1) / 2;
      if (held < 8 && used + need <= 254 && sure_dropped == 0) begin
        used += need;
        held++;
        sure_written++;
      end else if (held >= 8 || used + need > 258)
        sure_dropped++;
      else
        break;
    end
    note($sformatf("%0d frames must fit (%0d buffer words), %0d must be dropped", sure_written, used, sure_dropped));
    read_register(FILL_OFFSET, value);
    if (int'(value[8:0]) + 2 < used || int'(value[8:0]) > used + 2)
      fail($sformatf("FILL reads %0d with %0d words of frames held", value[8:0], used));
    read_register(DROPPED_OFFSET, value);
    if (sure_written + sure_dropped == 10 && int'(value[15:0]) != sure_dropped)
      fail($sformatf("DROPPED reads %0d, %0d frames were dropped", value[15:0], sure_dropped));
    check_register(STATUS_OFFSET, 32'h100, 32'h100, "STATUS.DROP");
    if (irq !== 1'b1)
      fail("irq low with DROP and IRQ_DROP set");

    // rate control under random back-pressure
    rate_setting = (32'(gain) << 16) | 32'(target);
    write_register(RATE_OFFSET, rate_setting);
    step = 1 << (gain - 1);
    tready_mode = 2;
    tready_duty = 45;
    start_samples(4096, 10000, 22 * 256);
    wait_samples(16 * 256);
    tready_duty = 80;
    wait_samples(22 * 256);
    #(1.5 * US);
    tready_mode = 1;
    #(1.5 * US);

    foreach (frames[i]) begin
      received_frame frame = frames[i];
      int number = header_number(frame);
      int pool = header_pool(frame);
      bit gap;
      if (number <= previous) begin
        fail($sformatf("frame %0d arrived after frame %0d", number, previous));
        continue;
      end
      gap = (number != previous + 1);
      missing += number - previous - 1;
      previous = number;
      if (number < sure_written && gap)
        fail($sformatf("frame %0d follows a gap although the buffer had room", number));
      if (number >= sure_written && number < sure_written + sure_dropped)
        fail($sformatf("frame %0d was delivered although the buffer was full", number));
      if (header_drop(frame) != gap)
        fail($sformatf("frame %0d drop flag is %0d after %0s", number, header_drop(frame), gap ? "a gap" : "no gap"));
      if (header_overrun(frame))
        fail($sformatf("frame %0d has the overrun flag", number));
      if (number < 10 && pool != budget)
        fail($sformatf("frame %0d pool is %0d with rate control off", number, pool));

      // fill bounds at allocation
      if (number >= 10) begin
        realtime last_sample = offer_time[256 * number + 255];
        int newer = 0;
        int older = 0;
        int fill_low;
        int fill_high;
        foreach (delivered_numbers[k]) begin
          newer += delivered_words[k];
          if (delivered_numbers[k] < number - 1)
            older += delivered_words[k];
        end
        fill_high = newer - words_read_by(last_sample + 240 * core_period) + 6;
        fill_low = older - words_read_by(last_sample + 600 * core_period) - 6;
        if (fill_low < 0)
          fill_low = 0;
        if (fill_high > 256)
          fill_high = 256;
        if (pool < lowest_pool)
          lowest_pool = pool;
        if (pool > highest_pool)
          highest_pool = pool;
        if (pool == 8191) begin
          if (budget + (target - fill_low) * step < 8191)
            fail($sformatf("frame %0d pool 8191 needs a fill below %0d", number, fill_low));
        end else if (pool == 0) begin
          if (budget + (target - fill_high) * step > 0)
            fail($sformatf("frame %0d pool 0 needs a fill above %0d", number, fill_high));
        end else if ((pool - budget) % step != 0)
          fail($sformatf("frame %0d pool %0d is not the budget plus a multiple of %0d", number, pool, step));
        else begin
          int implied = target - (pool - budget) / step;
          if (implied < fill_low || implied > fill_high)
            fail($sformatf("frame %0d pool %0d means a fill of %0d, the stream allows %0d to %0d",
                           number, pool, implied, fill_low, fill_high));
        end
      end
      delivered_numbers.push_back(number);
      delivered_words.push_back((frame.words.size() + 1) / 2);
      void'(check_frame(frame, epoch_model, 1, number, map_plan[number], pool, gap, 0, "backpressure"));
    end
    if (previous < 21)
      fail($sformatf("last frame delivered is %0d, 21 expected", previous));
    for (int f = 0; f < sure_written; f++)
      void'(check_numbered(f, f, "stalled receiver"));
    if (lowest_pool == highest_pool)
      fail($sformatf("pool stayed at %0d under changing back-pressure", lowest_pool));
    note($sformatf("%0d frames delivered, %0d dropped, pools from %0d to %0d with rate control",
                   frames.size(), missing, lowest_pool, highest_pool));
    check_register(DROPPED_OFFSET, 32'hFFFF, missing, "DROPPED");
  endtask

  // core reset alone
  task automatic run_core_reset();
    frame_model first_epoch;
    frame_model second_epoch;
    bit [63:0] shadow_word;
    bit [63:0] word;
    bit [33:0] entry;
    int index;
    int number;
    real run_period;
    budget = 2048;
    class_bias = 32'h0C080400;
    stimulus_offset = 555;
    for (int e = 0; e < 8; e++)
      map_plan[e] = {2'(e % 4), (e % 3 == 0) ? 32'hFFFF_FFFF : (e % 3 == 1) ? 32'h00FF_FF00 : 32'hF0F0_F0F0};

    bring_up(8, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;
    start_samples(4096, 10000, 6 * 256);
    wait_swap(63, "first swap");
    read_coefficient(3, shadow_word);

    // core reset with a stalled frame
    while (!(frame_count >= 2 && open_words >= 20))
      @(posedge link_clk);
    tready_mode = 0;
    #(200 * NS);
    first_epoch = epoch_model;
    assert_core_reset();
    #(40 * NS);
    check_register(STATUS_OFFSET, 32'h004, 32'h004, "STATUS.CORE_DOWN in reset");
    write_register(MAP_CLASS_OFFSET, 32'h3);
    expect_error(1'b1, MAP_BASE + 16'(4 * 7), 32'h1234_5678, 200, "map write in core reset");
    expect_error(1'b0, MAP_BASE + 16'(4 * 7), 32'h0, 200, "map read in core reset");
    expect_error(1'b1, COEFFICIENT_BASE + 16'(8 * 3 + 4), 32'h0BAD_0BAD, 200, "coefficient write in core reset");
    expect_error(1'b1, CTRL_OFFSET, ctrl_enables | SWAP_REQUEST, 200, "swap request in core reset");
    budget = 2600;
    write_register(BUDGET_OFFSET, 32'(budget));
    #(150 * NS);
    core_rst_n = 1;
    wait_core_up();

    read_map(7, entry);
    if (entry[31:0] != map_plan[7][31:0])
      fail($sformatf("map entry 7 reads %09x after a refused write", entry));
    read_coefficient(3, word);
    if (word != shadow_word)
      fail($sformatf("shadow word 3 reads %016x after a refused write, %016x before", word, shadow_word));
    check_register(BUDGET_OFFSET, 32'h1FFF, 32'(budget), "BUDGET kept");
    check_register(CLASS_BIAS_OFFSET, 32'h3F3F3F3F, class_bias, "CLASS_BIAS kept");
    check_register(STATUS_OFFSET, 32'h003, 32'h002, "STATUS after the first core reset");
    #(1 * US);
    check_register(FRAMES_OFFSET, 32'hFFFF, 0, "FRAMES after the core reset");
    if (frame_count != 2)
      fail("a frame moved while m_axis_tready was low");

    // stalled frame, then a new epoch
    tready_mode = 1;
    start_samples(4096, 10000, 2 * 256);
    wait_frames(5, 4 * US);
    if (check_numbered(2, 2, "core_reset"))
      void'(check_frame(frames[2], first_epoch, 1, 2, map_plan[2], 2048, 0, 0, "frame on the port"));
    // the flush lost frames, and whether the reset packer flags that in frame 0 is left open
    for (int f = 0; f < 2; f++)
      if (check_numbered(3 + f, f, "core_reset"))
        void'(check_frame(frames[3 + f], epoch_model, 1, f, map_plan[f], budget,
                          (f == 0) ? header_drop(frames[3]) : 1'b0, 0, "after one swap"));

    // second swap and core reset
    load_coefficients(second_set);
    request_swap();
    start_samples(4096, 10000, 4 * 256 + 128);
    wait_swap(2 * 256 + 63, "second swap");
    active_set = 0;
    wait_samples(4 * 256 + 128);
    second_epoch = epoch_model;
    assert_core_reset();
    #(130 * NS);
    core_rst_n = 1;
    wait_core_up();
    check_register(STATUS_OFFSET, 32'h003, 32'h000, "STATUS after the second core reset");
    start_samples(4096, 10000, 2 * 256);
    wait_samples(2 * 256);
    #(1.5 * US);

    // second epoch
    index = 3;
    number = 0;
    while (index < frames.size() && header_number(frames[index]) == number) begin
      void'(check_frame(frames[index], second_epoch, (number < 2) ? 1 : 0, number, map_plan[number], budget,
                        0, 0, "second epoch"));
      index++;
      number++;
    end
    if (number < 3)
      fail($sformatf("second epoch delivered %0d frames before the reset, 3 expected", number));
    for (int f = 0; f < 2; f++)
      if (check_numbered(index + f, f, "after two swaps"))
        void'(check_frame(frames[index + f], epoch_model, 0, f, map_plan[f], budget,
                          (f == 0) ? header_drop(frames[index]) : 1'b0, 0, "after two swaps"));
    if (frame_count != index + 2)
      fail($sformatf("%0d frames received, %0d expected", frame_count, index + 2));

    // map and coefficient writes in flight as core_rst_n falls
    write_race(1, 1, 29, 0.0, 0.71 * NS);

    // With core_clk slowed, a write made just before the far side takes its reset is acknowledged more than
    // 4 hclk cycles after CORE_DOWN rises, so the bus side has to wait for it. Each kind runs at about two
    // thirds of the slowest period that the wait still covers, 5.7 ns for map and 11.9 ns for coefficient writes.
    run_period = core_period;
    core_period = 4 * NS;
    write_race(1, 0, 13, -3 * NS, 1 * NS);
    core_period = 8 * NS;
    write_race(0, 1, 13, 10 * NS, 1 * NS);
    core_period = run_period;
  endtask

  // core_rst_n falls first_offset, first_offset + step and so on after the address phase of a write, map and
  // coefficient writes in turn, with samples on 4,096 of every 10,000 core cycles. An ERROR must leave the old
  // value and an OKAY must have written the new one.
  task automatic write_race(bit map_writes, bit coefficient_writes, int steps, real first_offset, real step);
    localparam int ENTRY = 200;
    localparam int WORD = 100;
    bit [33:0] old_entry;
    bit [33:0] new_entry;
    bit [33:0] entry;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] word;
    bit [31:0] unused;
    bit error;
    bit map_kind;
    string kind;
    bit made;
    real offset;
    realtime sampled;
    int refused = 0;
    int taken = 0;
    int most_waits = 0;
    int waits;
    bit [15:0] address;
    bit [31:0] data;

    start_samples(4096, 10000, 1 << 20);
    read_map(ENTRY, old_entry);
    read_coefficient(WORD, old_word);
    for (int i = 0; i < 2 * steps; i++) begin
      map_kind = (i % 2 == 0);
      if (map_kind ? !map_writes : !coefficient_writes)
        continue;
      if (map_kind)
        kind = "map";
      else
        kind = "coefficient";
      offset = first_offset + (i / 2) * step;
      new_entry = {2'(i % 4), 32'h5A00_0000 | 32'(i)};
      new_word = {32'hC3C3_0000 | 32'(i), 32'h3C3C_0000 | 32'(i)};
      if (map_kind) begin
        write_register(MAP_CLASS_OFFSET, {30'b0, new_entry[33:32]});
        address = MAP_BASE + 16'(4 * ENTRY);
        data = new_entry[31:0];
      end else begin
        write_register(COEFFICIENT_BASE + 16'(8 * WORD), new_word[31:0]);
        address = COEFFICIENT_BASE + 16'(8 * WORD + 4);
        data = new_word[63:32];
      end

      // the address is sampled at the next hclk edge
      ahb_align();
      sampled = hclk_edge + 5 * NS;
      fork
        begin
          ahb_transfer(1'b1, address, data, 3'd2, unused, error);
          waits = last_waits;
        end
        begin
          #(sampled + offset - $realtime);
          sample_limit = sample_count;
          core_rst_n = 0;
          new_epoch();
          #(120 * NS);
          core_rst_n = 1;
        end
      join
      wait_core_up();
      start_samples(4096, 10000, 1 << 20);

      if (map_kind) begin
        read_map(ENTRY, entry);
        made = (entry == new_entry);
        if (!made && entry != old_entry)
          fail($sformatf("map entry %0d reads %09x after a write of %09x cut by core_rst_n %0.2f ns after its address, %09x before",
                         ENTRY, entry, new_entry, offset / NS, old_entry));
        old_entry = entry;
      end else begin
        read_coefficient(WORD, word);
        made = (word == new_word);
        if (!made && word != old_word)
          fail($sformatf("shadow word %0d reads %016x after a write of %016x cut by core_rst_n %0.2f ns after its address, %016x before",
                         WORD, word, new_word, offset / NS, old_word));
        old_word = word;
      end
      if (error && made)
        fail($sformatf("%s write with core_rst_n %0.2f ns after its address ended with ERROR after %0d wait states, and was made",
                       kind, offset / NS, waits));
      if (!error && !made)
        fail($sformatf("%s write with core_rst_n %0.2f ns after its address ended with OKAY, and was not made",
                       kind, offset / NS));
      if (error)
        refused++;
      else
        taken++;
      if (waits > most_waits)
        most_waits = waits;
    end
    note($sformatf("%0d writes cut by core_rst_n at a core_clk period of %0.1f ns: %0d ended with OKAY and %0d with ERROR, at most %0d wait states",
                   taken + refused, core_period / NS, taken, refused, most_waits));
  endtask

  // link reset alone
  task automatic run_link_reset();
    localparam int PULSES = 11;
    localparam int SENT = 34;
    // the first three with a frame moving, stalled and idle, then 40 ns and the 16 ns minimum at four phases of
    // link_clk, each with a frame moving
    real lengths [PULSES] = '{100 * NS, 100 * NS, 100 * NS, 40 * NS, 40 * NS, 40 * NS, 40 * NS,
                              16 * NS, 16 * NS, 16 * NS, 16 * NS};
    real phases [PULSES] = '{0.77 * NS, 0.77 * NS, 0.77 * NS, 0.23 * NS, 1.09 * NS, 1.88 * NS, 2.71 * NS,
                             0.52 * NS, 1.37 * NS, 2.16 * NS, 3.03 * NS};
    int marks [PULSES];
    int cuts [PULSES];
    int cut_before;
    int previous = -1;
    int next_mark = 0;
    int lost = 0;
    int cut_total = 0;
    int written;
    int dropped;
    bit valid;
    bit [31:0] value;
    budget = 2048;
    class_bias = 32'h0C080400;
    stimulus_offset = 666;
    for (int e = 0; e < SENT; e++)
      map_plan[e] = {2'(e % 4), (e % 2 == 0) ? 32'hFFFF_FFFF : 32'h3C3C_FF00};

    bring_up(SENT, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;
    start_samples(4096, 10000, SENT * 256);

    // cut a frame that is moving
    while (!(frame_count >= 1 && open_words >= 30))
      @(posedge link_clk);
    cut_before = cut_frames;
    pulse_link_reset(lengths[0], phases[0], valid);
    cuts[0] = cut_frames - cut_before;
    if (cuts[0] != 1)
      fail("link reset in mid-frame did not cut the frame");
    marks[0] = frame_count;

    // stalled frame with more behind
    while (!(frame_count >= marks[0] + 2 && open_words >= 10))
      @(posedge link_clk);
    tready_mode = 0;
    #(1.4 * US);
    cut_before = cut_frames;
    pulse_link_reset(lengths[1], phases[1], valid);
    tready_mode = 1;
    cuts[1] = cut_frames - cut_before;
    if (cuts[1] != 1)
      fail("link reset with the receiver stalled did not cut the frame");
    marks[1] = frame_count;

    // reset with the port idle
    while (!(frame_count >= marks[1] + 2 && open_words == 0))
      @(posedge link_clk);
    cut_before = cut_frames;
    pulse_link_reset(lengths[2], phases[2], valid);
    cuts[2] = cut_frames - cut_before;
    marks[2] = frame_count;

    // short resets, each with m_axis_tvalid high and a whole frame delivered since the last one
    for (int k = 3; k < PULSES; k++) begin
      while (!(frame_count >= marks[k - 1] + 1 && open_words >= 4 && open_words + 12 <= open_length))
        @(posedge link_clk);
      cut_before = cut_frames;
      pulse_link_reset(lengths[k], phases[k], valid);
      if (!valid)
        fail($sformatf("m_axis_tvalid low as link reset %0d fell in mid-frame", k + 1));
      cuts[k] = cut_frames - cut_before;
      if (cuts[k] != 1)
        fail($sformatf("link reset %0d of %0.0f ns in mid-frame did not cut the frame", k + 1, lengths[k] / NS));
      marks[k] = frame_count;
    end

    wait_samples(SENT * 256);
    #(2 * US);

    foreach (frames[i]) begin
      int number = header_number(frames[i]);
      bit after_reset = (next_mark < PULSES && i == marks[next_mark]);
      bit drop = 0;
      if (number <= previous) begin
        fail($sformatf("frame %0d arrived after frame %0d", number, previous));
        continue;
      end
      if (!after_reset && number != previous + 1)
        fail($sformatf("frame %0d follows frame %0d with no reset between", number, previous));

      // frames flushed from the buffer or the packer are dropped, but a frame cut on the port may be counted either way
      if (after_reset) begin
        int missing = number - previous - 1 - cuts[next_mark];
        drop = header_drop(frames[i]);
        if (missing > 0 && !drop)
          fail($sformatf("frame %0d follows %0d flushed frames without the drop flag", number, missing));
        if (missing == 0 && cuts[next_mark] == 0 && drop)
          fail($sformatf("frame %0d has the drop flag with no frame lost", number));
        note($sformatf("link reset %0d of %0.0f ns: frame %0d follows frame %0d with %0d cut, drop flag %0d",
                       next_mark + 1, lengths[next_mark] / NS, number, previous, cuts[next_mark], drop));
        if (missing > 0)
          lost += missing;
        cut_total += cuts[next_mark];
        next_mark++;
      end
      void'(check_frame(frames[i], epoch_model, 1, number, map_plan[number], budget, drop, 0, "link_reset"));
      previous = number;
    end
    for (int m = 0; m < PULSES; m++)
      if (marks[m] >= frames.size())
        fail($sformatf("no frame after link reset %0d", m + 1));
    if (previous != SENT - 1)
      fail($sformatf("last frame delivered is %0d, %0d expected", previous, SENT - 1));
    // a frame already written when the buffer is flushed may or may not count as dropped, so check the accounting only
    read_register(FRAMES_OFFSET, value);
    written = int'(value[15:0]);
    read_register(DROPPED_OFFSET, value);
    dropped = int'(value[15:0]);
    note($sformatf("%0d frames lost to flushes and %0d cut on the port, FRAMES reads %0d and DROPPED %0d", lost,
                   cut_total, written, dropped));
    if (written < frames.size() + cut_total || written > SENT)
      fail($sformatf("FRAMES reads %0d with %0d frames delivered and %0d cut", written, frames.size(), cut_total));
    if (written + dropped < SENT)
      fail($sformatf("FRAMES and DROPPED account for %0d of %0d frames", written + dropped, SENT));
    if (dropped > lost + cut_total)
      fail($sformatf("DROPPED reads %0d with %0d frames lost and %0d cut", dropped, lost, cut_total));
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS");
  endtask

  // ahb reset alone
  task automatic run_ahb_reset();
    bit [33:0] fresh [12];
    bit [31:0] value;
    bit [33:0] entry;
    bit [63:0] word;
    bit error;
    bit [31:0] unused;
    int frames_before;
    realtime limit;
    bit [63:0] marker = 64'h7FFF_0001_7FFF_0001;
    budget = 2048;
    class_bias = 0;
    rate_setting = 0;
    ctrl_enables = 0;
    stimulus_offset = 777;
    for (int e = 0; e < 40; e++)
      map_plan[e] = {2'(e % 4), 32'hFFFF_FFFF >> (e % 5)};
    for (int e = 0; e < 12; e++)
      fresh[e] = {2'(3 - e % 4), 32'h0F0F_0F0F << (e % 4)};

    bring_up(40, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;
    start_samples(4096, 10000, 11 * 256);

    // odd transfer counts, then hresetn
    wait_samples(2 * 256 + 50);
    write_register(MAP_CLASS_OFFSET, {30'b0, fresh[9][33:32]});
    write_register(MAP_BASE + 16'(4 * 9), fresh[9][31:0]);
    check_register(MAP_CLASS_OFFSET, 32'h3, {30'b0, fresh[9][33:32]}, "MAP_CLASS");
    read_register(MAP_BASE + 16'(4 * 9), value);
    if (value != fresh[9][31:0])
      fail($sformatf("map entry 9 reads %08x", value));
    check_register(MAP_READ_CLASS_OFFSET, 32'h3, {30'b0, fresh[9][33:32]}, "MAP_READ_CLASS");
    write_register(MAP_BASE + 16'(4 * 8), fresh[8][31:0]);
    fresh[8][33:32] = fresh[9][33:32];
    write_register(CTRL_OFFSET, IRQ_DROP);
    read_register(FRAMES_OFFSET, value);
    frames_before = int'(value[15:0]);
    check_register(ID_OFFSET, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // TARGET alone does nothing while GAIN is 0, so these change the configuration but not the frames
    for (int i = 1; i <= 3; i++)
      write_register(RATE_OFFSET, 32'(16 * i));

    @(posedge hclk);
    drive_hresetn(1'b0);
    repeat (3) @(posedge hclk);
    drive_hresetn(1'b1);

    // coefficient write after hresetn
    limit = $realtime + 2 * US;
    do begin
      ahb_transfer(1'b1, COEFFICIENT_BASE, marker[31:0], 3'd2, unused, error);
      if (!error)
        ahb_transfer(1'b1, COEFFICIENT_BASE + 16'h4, marker[63:32], 3'd2, unused, error);
    end while (error && $realtime < limit);
    if (error)
      fail("coefficient writes refused for 2 us after hresetn");
    coefficient_sets[0][0] = marker;
    read_coefficient(0, word);
    if (word != marker)
      fail($sformatf("shadow word 0 reads %016x after writing %016x", word, marker));

    check_register(CTRL_OFFSET, 32'h701, 0, "CTRL after hresetn");
    check_register(MAP_CLASS_OFFSET, 32'h3, 0, "MAP_CLASS after hresetn");
    check_register(BUDGET_OFFSET, 32'h1FFF, 2048, "BUDGET after hresetn");
    check_register(RATE_OFFSET, 32'h7_01FF, 0, "RATE after hresetn");
    limit = $realtime + 2 * US;
    do begin
      read_status(value);
    end while (!value[ACTIVE_SET] && $realtime < limit);
    if (!value[ACTIVE_SET])
      fail("ACTIVE_SET not refreshed after hresetn");
    limit = $realtime + 2 * US;
    do begin
      read_register(FRAMES_OFFSET, value);
    end while (int'(value[15:0]) < frames_before && $realtime < limit);
    if (int'(value[15:0]) < frames_before)
      fail($sformatf("FRAMES reads %0d after hresetn, %0d before", value[15:0], frames_before));

    // hresetn in the wait states of a map write
    wait_samples(4 * 256 + 50);
    write_register(MAP_CLASS_OFFSET, {30'b0, fresh[10][33:32]});
    ahb_align();
    drive_bus(1'b1, MAP_BASE + 16'(4 * 10), 2'b10, 1'b1, 3'd2, 32'h0);
    @(posedge hclk);
    drive_idle(fresh[10][31:0]);
    repeat (2) @(posedge hclk);
    drive_hresetn(1'b0);
    repeat (3) @(posedge hclk);
    drive_hresetn(1'b1);

    limit = $realtime + 2 * US;
    do begin
      ahb_transfer(1'b0, MAP_BASE + 16'(4 * 10), 32'h0, 3'd2, value, error);
    end while (error && $realtime < limit);
    if (error)
      fail("map reads refused for 2 us after hresetn");
    read_register(MAP_READ_CLASS_OFFSET, unused);
    entry = {unused[1:0], value};
    if (entry != map_plan[10] && entry != fresh[10])
      fail($sformatf("map entry 10 reads %09x after hresetn in its write", entry));
    if (entry == fresh[10])
      note("map write cut by hresetn was completed");
    else
      note("map write cut by hresetn was not made");
    fresh[10] = entry;
    read_map(11, entry);
    if (entry != map_plan[11])
      fail($sformatf("map entry 11 reads %09x, never written after %09x", entry, map_plan[11]));
    read_map(7, entry);
    if (entry != map_plan[7])
      fail($sformatf("map entry 7 reads %09x, never written after %09x", entry, map_plan[7]));

    wait_frames(11, 6 * US);
    for (int f = 0; f < 11; f++)
      if (check_numbered(f, f, "ahb_reset")) begin
        bit [33:0] expected_entry = (f >= 8) ? fresh[f] : map_plan[f];
        if (header_entry(frames[f]) != expected_entry)
          fail($sformatf("frame %0d carries %09x, %09x expected", f, header_entry(frames[f]), expected_entry));
        void'(check_frame(frames[f], epoch_model, 1, f, expected_entry, budget, 0, 0, "ahb_reset"));
      end

    // swap abandoned by hresetn while no frame starts
    abandoned_swap();
  endtask

  // coefficient set a frame was made with, or -1
  function automatic int frame_set(received_frame frame, frame_model model, int number, bit [33:0] entry);
    for (int set = 0; set < 2; set++) begin
      bit same;
      for (int w = 0; w < 128; w++)
        model.load_word(w, coefficient_sets[set][w]);
      model.build(number, entry[31:0], entry[33:32], class_bias, budget, 0, 0);
      same = (model.words.size() == frame.words.size());
      for (int i = 0; i < model.words.size() && same; i++)
        same = (frame.words[i] == model.words[i]);
      if (same)
        return set;
    end
    return -1;
  endfunction

  // a swap request abandoned by hresetn is dropped by the core. With samples stopped nothing may swap later; with
  // hresetn around a frame start the core may have made the swap just before it saw the abandonment, and then
  // ACTIVE_SET shows it once CORE_DOWN clears. Either way ACTIVE_SET names the set of the frames that follow.
  task automatic abandoned_swap();
    localparam int CASES = 12;
    // hresetn falls this many samples before the newest sample of the frame's first pair. Frames start every
    // 625 ns, a whole number of hclk periods, so a pause of a few core cycles before each case moves the start
    // against hclk.
    int leads [CASES] = '{200, 60, 16, 6, 4, 3, 2, 1, 0, -1, -3, -20};
    int pauses [CASES] = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 2, 0};
    int case_frames [CASES];
    realtime falls [CASES];
    int shown [CASES];
    int expected;
    int set;
    bit [31:0] value;

    // set 1 active, samples stopped after frame 10
    load_coefficients(second_set);
    request_swap();
    check_register(STATUS_OFFSET, 32'h003, 32'h003, "STATUS with the swap pending");
    @(posedge hclk);
    drive_hresetn(1'b0);
    repeat (4) @(posedge hclk);
    drive_hresetn(1'b1);
    wait_core_up();
    check_register(STATUS_OFFSET, 32'h707, 32'h002, "STATUS after hresetn abandoned the swap");
    load_coefficients(third_set);
    start_samples(4096, 10000, 40 * 256);
    wait_samples(14 * 256);
    check_register(STATUS_OFFSET, 32'h707, 32'h002, "STATUS after frames 11 to 13 started");

    // hresetn around the first pair of frames 15, 17 and so on
    for (int k = 0; k < CASES; k++) begin
      case_frames[k] = 15 + 2 * k;
      wait_samples(256 * case_frames[k] + 63 - 240);
      sample_limit = sample_count;
      repeat (pauses[k]) @(posedge core_clk);
      start_samples(4096, 10000, 40 * 256);
      wait_samples(256 * case_frames[k] + 63 - 230);
      request_swap();
      check_register(STATUS_OFFSET, 32'h001, 32'h001, "STATUS.SWAP_PENDING before hresetn");
      wait_samples(256 * case_frames[k] + 63 - leads[k]);
      @(posedge hclk);
      drive_hresetn(1'b0);
      falls[k] = $realtime;
      repeat (4) @(posedge hclk);
      drive_hresetn(1'b1);
      wait_core_up();
      read_status(value);
      if (value[SWAP_PENDING])
        fail($sformatf("SWAP_PENDING set after hresetn abandoned the swap at frame %0d", case_frames[k]));
      shown[k] = value[ACTIVE_SET];
    end
    wait_frames(40, 6 * US);

    // frames 11 to 39 against the sets shown
    expected = 1;
    for (int f = 11; f < 40; f++) begin
      int k = -1;
      if (!check_numbered(f, f, "abandoned swap"))
        continue;
      for (int c = 0; c < CASES; c++)
        if (f == case_frames[c])
          k = c;
      set = frame_set(frames[f], epoch_model, f, map_plan[f]);
      if (k >= 0) begin
        realtime lead = offer_time[256 * f + 63] - falls[k];
        note($sformatf("frame %0d starts %0.1f ns after hresetn falls, made with set %0d, ACTIVE_SET then %0d", f,
                       lead / NS, set, shown[k]));
        if (set < 0)
          fail($sformatf("frame %0d matches neither coefficient set", f));
        else if (set != shown[k])
          fail($sformatf("frame %0d made with set %0d, ACTIVE_SET showed %0d after hresetn", f, set, shown[k]));
        // the core sees the abandoned request within a few core cycles of the next hclk edge
        else if (lead >= 20 * NS && set != expected)
          fail($sformatf("frame %0d made with set %0d after the swap request was abandoned %0.1f ns before it",
                         f, set, lead / NS));
        expected = shown[k];
      end else if (set < 0)
        fail($sformatf("frame %0d matches neither coefficient set", f));
      else if (set != expected)
        fail($sformatf("frame %0d made with set %0d, set %0d expected", f, set, expected));
    end
  endtask

  // first cycle after each reset
  task automatic first_cycle_pair(bit first_write, bit [15:0] first_address, bit [31:0] first_data,
                                  bit [15:0] second_address, bit [31:0] second_expected, string label);
    bit [31:0] read_data;
    if (ahb_hready !== 1'b1)
      fail($sformatf("%s: hready low in the first cycle", label));
    drive_bus(1'b1, first_address, 2'b10, first_write, 3'd2, 32'h0);
    @(posedge hclk);
    if (ahb_hready !== 1'b1)
      fail($sformatf("%s: hready low in the first data phase", label));
    drive_bus(1'b1, second_address, 2'b10, !first_write, 3'd2, first_write ? first_data : 32'h0);
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: first transfer not a zero-wait OKAY", label));
    read_data = ahb_hrdata;
    if (!first_write && (read_data & 32'h1FFF) != (second_expected & 32'h1FFF))
      fail($sformatf("%s: read in the first cycle gives %08x, %08x expected", label, read_data, second_expected));
    drive_idle(first_write ? 32'h0 : first_data);
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: second transfer not a zero-wait OKAY", label));
    if (first_write && (ahb_hrdata & 32'h1FFF) != (second_expected & 32'h1FFF))
      fail($sformatf("%s: read after the first-cycle write gives %08x, %08x expected", label,
                     ahb_hrdata, second_expected));
  endtask

  task automatic first_cycle_single(bit write, bit [15:0] address, bit [31:0] data, bit expect_okay,
                                    output bit [31:0] read_data, input string label);
    bit error;
    int waits = 0;
    drive_bus(1'b1, address, 2'b10, write, 3'd2, 32'h0);
    @(posedge hclk);
    if (ahb_hready !== 1'b1)
      fail($sformatf("%s: hready low in the first cycle", label));
    drive_idle(data);
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    if (error == expect_okay)
      fail($sformatf("%s: %s instead of %s", label, error ? "ERROR" : "OKAY", expect_okay ? "OKAY" : "ERROR"));
  endtask

  task automatic run_first_access();
    bit [31:0] value;
    bit [33:0] entry;
    bit [31:0] unused;
    bit error;
    bit [15:0] unmapped [8] = '{16'h0030, 16'h0100, 16'h03FC, 16'h0800, 16'h0FFC, 16'h1400, 16'h2000, 16'hFFFC};
    class_bias = 0;

    // write then read after hresetn
    #(100 * NS);
    monitor_on = 1;
    #(37.31 * NS);
    link_rst_n = 1;
    #(11.17 * NS);
    core_rst_n = 1;
    #(50 * NS);
    @(posedge hclk);
    drive_hresetn(1'b1);
    first_cycle_pair(1'b1, BUDGET_OFFSET, 32'h0ABC, BUDGET_OFFSET, 32'h0ABC, "write after hresetn");

    // read then write after hresetn
    @(posedge hclk);
    drive_hresetn(1'b0);
    repeat (3) @(posedge hclk);
    drive_hresetn(1'b1);
    first_cycle_pair(1'b0, BUDGET_OFFSET, 32'h0123, BUDGET_OFFSET, 32'd2048, "read after hresetn");
    check_register(BUDGET_OFFSET, 32'h1FFF, 32'h0123, "BUDGET written behind the first read");
    write_register(BUDGET_OFFSET, 32'd2048);

    // reset values
    wait_core_up();
    check_register(ID_OFFSET, 32'hFFFF_FFFF, ID_VALUE, "ID");
    check_register(CTRL_OFFSET, 32'h701, 0, "CTRL");
    check_register(STATUS_OFFSET, 32'h703, 0, "STATUS");
    check_register(RATE_OFFSET, 32'h7_01FF, 0, "RATE");
    check_register(CLASS_BIAS_OFFSET, 32'h3F3F_3F3F, 0, "CLASS_BIAS");
    check_register(MAP_CLASS_OFFSET, 32'h3, 0, "MAP_CLASS");
    check_register(MAP_READ_CLASS_OFFSET, 32'h3, 0, "MAP_READ_CLASS");
    check_register(FRAMES_OFFSET, 32'hFFFF, 0, "FRAMES");
    check_register(DROPPED_OFFSET, 32'hFFFF, 0, "DROPPED");
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS");
    check_register(FILL_OFFSET, 32'h1FF, 0, "FILL");

    // writable fields
    write_register(CTRL_OFFSET, 32'hFFFF_FFFE);
    check_register(CTRL_OFFSET, 32'h701, 32'h700, "CTRL enables");
    if (irq !== 1'b0)
      fail("irq high with every enable set and no sticky bit");
    write_register(CTRL_OFFSET, 0);
    write_register(BUDGET_OFFSET, 32'hFFFF_FFFF);
    check_register(BUDGET_OFFSET, 32'h1FFF, 32'h1FFF, "BUDGET all ones");
    write_register(RATE_OFFSET, 32'hFFFF_FFFF);
    check_register(RATE_OFFSET, 32'h7_01FF, 32'h7_01FF, "RATE all ones");
    write_register(CLASS_BIAS_OFFSET, 32'hFFFF_FFFF);
    check_register(CLASS_BIAS_OFFSET, 32'h3F3F_3F3F, 32'h3F3F_3F3F, "CLASS_BIAS all ones");
    write_register(MAP_CLASS_OFFSET, 32'hFFFF_FFFF);
    check_register(MAP_CLASS_OFFSET, 32'h3, 32'h3, "MAP_CLASS all ones");
    write_register(BUDGET_OFFSET, 32'd2048);
    write_register(RATE_OFFSET, 0);
    write_register(CLASS_BIAS_OFFSET, 0);
    write_register(MAP_CLASS_OFFSET, 0);

    // read-only registers and sticky bits
    write_register(ID_OFFSET, 0);
    check_register(ID_OFFSET, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write_register(FRAMES_OFFSET, 32'h1234);
    check_register(FRAMES_OFFSET, 32'hFFFF, 0, "FRAMES after a write");
    write_register(STATUS_OFFSET, 32'hFFFF_FFFF);
    check_register(STATUS_OFFSET, 32'h707, 0, "STATUS after writing ones");

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'hFFFF_FFFF, 0, $sformatf("unmapped %04x", unmapped[i]));
    end

    // sizes and alignment
    ahb_transfer(1'b1, BUDGET_OFFSET, 32'h0555, 3'd0, unused, error);
    if (!error)
      fail("byte write ended with OKAY");
    ahb_transfer(1'b1, BUDGET_OFFSET, 32'h0555, 3'd1, unused, error);
    if (!error)
      fail("halfword write ended with OKAY");
    ahb_transfer(1'b0, BUDGET_OFFSET, 32'h0, 3'd0, unused, error);
    if (!error)
      fail("byte read ended with OKAY");
    check_register(BUDGET_OFFSET, 32'h1FFF, 2048, "BUDGET after refused writes");
    expect_error(1'b1, BUDGET_OFFSET + 16'h2, 32'h0555, 2, "unaligned register write");
    expect_error(1'b1, MAP_BASE + 16'h6, 32'h0555, 2, "unaligned map write");
    expect_error(1'b0, COEFFICIENT_BASE + 16'h1, 32'h0, 2, "unaligned coefficient read");
    check_register(BUDGET_OFFSET, 32'h1FFF, 2048, "BUDGET after an unaligned write");

    // idle, busy and unselected transfers
    ahb_align();
    for (int kind = 0; kind < 2; kind++) begin
      drive_bus(1'b1, BUDGET_OFFSET, 2'(kind), 1'b1, 3'd2, 32'h0);
      @(posedge hclk);
      drive_idle(32'h0777);
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%s transfer not answered with a zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY"));
    end
    drive_bus(1'b0, BUDGET_OFFSET, 2'b10, 1'b1, 3'd2, 32'h0);
    @(posedge hclk);
    drive_idle(32'h0777);
    @(posedge hclk);
    check_register(BUDGET_OFFSET, 32'h1FFF, 2048, "BUDGET after IDLE, BUSY and unselected writes");

    // map access after core_rst_n
    write_map(5, {2'd2, 32'hCAFE_F00D});
    for (int pass = 0; pass < 2; pass++) begin
      assert_core_reset();
      #(150 * NS);
      @(posedge hclk);
      #(4.6 * NS);
      core_rst_n = 1;
      first_cycle_single(pass == 0, MAP_BASE + 16'(4 * 5), 32'h1111_1111, 1'b0, value,
                         pass == 0 ? "map write after core_rst_n" : "map read after core_rst_n");
      wait_core_up();
    end
    read_map(5, entry);
    if (entry != {2'd2, 32'hCAFE_F00D})
      fail($sformatf("map entry 5 reads %09x after a refused write", entry));

    // map access after link_rst_n
    for (int pass = 0; pass < 2; pass++) begin
      @(posedge link_clk);
      #(0.77 * NS);
      link_rst_n = 0;
      #(120 * NS);
      @(posedge hclk);
      #(4.6 * NS);
      link_rst_n = 1;
      first_cycle_single(pass == 0, MAP_BASE + 16'(4 * 6), 32'h2222_3333, 1'b1, value,
                         pass == 0 ? "map write after link_rst_n" : "map read after link_rst_n");
      if (pass == 1 && value != 32'h2222_3333)
        fail($sformatf("map entry 6 reads %08x in the first cycle after link_rst_n", value));
      ahb_align();
    end
    #(200 * NS);
    if (frame_count != 0)
      fail("frames delivered with no samples offered");
    if (irq !== 1'b0)
      fail("irq high with no enable set");
  endtask

  // reset phases across the dividers
  task automatic run_reset_phase();
    real release_phase [4] = '{0.1, 0.35, 0.6, 0.85};
    real assert_phase [4] = '{0.62, 0.13, 0.88, 0.37};
    int first;
    budget = 2048;
    class_bias = 32'h0C080400;
    stimulus_offset = 888;
    stimulus_shaped = 1;
    map_plan[0] = {2'd1, 32'hFFFF_FFFF};
    map_plan[1] = {2'd2, 32'hFF00_FF0F};
    map_plan[2] = {2'd3, 32'hFFFF_FFFF};
    map_plan[3] = {2'd0, 32'h0000_FFFF};

    bring_up(4, 1);
    request_swap();
    active_set = 1;
    tready_mode = 1;
    start_samples(1, 2, 2 * 256);
    wait_frames(2, 3 * US);
    check_run(0, 2, epoch_model, 1, "first epoch");

    // resets at varied phases
    for (int k = 0; k < 4; k++) begin
      first = frame_count;
      sample_limit = sample_count;
      repeat (k + 3) @(posedge core_clk);
      #(assert_phase[k] * core_period);
      core_rst_n = 0;
      new_epoch();
      #(110 * NS + k * core_period);
      @(posedge core_clk);
      #(release_phase[k] * core_period);
      core_rst_n = 1;

      // samples from the 24th cycle after release are numbered from 0
      repeat (24) @(posedge core_clk);
      start_samples(1, 2, 2 * 256);
      wait_frames(first + 2, 4 * US);
      check_run(first, 2, epoch_model, 1, $sformatf("epoch %0d", k + 2));
    end
    #(500 * NS);
    if (frame_count != 10)
      fail($sformatf("%0d frames received, 10 expected", frame_count));
  endtask

  // every domain back in reset, bench receivers and counters cleared
  task automatic restart_for_test_mode();
    @(posedge hclk);
    drive_hresetn(1'b0);
    core_rst_n = 0;
    link_rst_n = 0;
    monitor_on = 0;
    new_epoch();
    stimulus_shaped = 0;
    #(100 * NS);
    frames.delete();
    frame_count = 0;
    open_frame = null;
    open_words = 0;
    seeking_sync = 0;
    held_valid = 0;

    // core_clk and hclk come to rest low before test_mode rises
    core_stopped = 1;
    hclk_stopped = 1;
    #(20 * NS);
  endtask

  // test mode
  task automatic run_test_mode();
    bit [33:0] entry;
    bit [63:0] word;
    int words = 0;
    int delivered;
    budget = 2048;
    class_bias = 32'h0C080400;
    stimulus_offset = 1234;
    map_plan[0] = {2'd1, 32'hFFFF_FFFF};
    map_plan[1] = {2'd2, 32'h0000_0000};
    map_plan[2] = {2'd3, 32'h0F0F_F0F0};
    map_plan[3] = {2'd0, 32'h0000_0000};

    // every root on scan_clk, with core_clk and hclk at rest
    test_mode = 1;
    on_scan_clock = 1;
    core_stopped = 1;
    hclk_stopped = 1;
    scan_running = 1;
    tready_mode = 1;
    repeat (12) @(posedge scan_clk);
    #(HOLD);
    link_rst_n = 1;
    core_rst_n = 1;
    @(posedge scan_clk);
    drive_hresetn(1'b1);

    wait_core_up();
    check_register(ID_OFFSET, 32'hFFFF_FFFF, ID_VALUE, "ID");
    configure();
    for (int e = 0; e < 4; e++)
      write_map(e, map_plan[e]);
    for (int e = 0; e < 4; e++) begin
      read_map(e, entry);
      if (entry != map_plan[e])
        fail($sformatf("map entry %0d reads %09x, %09x written", e, entry, map_plan[e]));
    end
    write_coefficient(77, 64'h0123_4567_89AB_CDEF);
    read_coefficient(77, word);
    if (word != 64'h0123_4567_89AB_CDEF)
      fail($sformatf("coefficient word 77 reads %016x", word));

    // frame 0 takes its entry when the core leaves reset
    @(posedge scan_clk);
    #(HOLD);
    core_rst_n = 0;
    #(120 * NS);
    core_rst_n = 1;
    wait_core_up();

    // four frames of samples on every second scan_clk edge
    for (int n = 0; n < 4 * 256; n++) begin
      @(posedge scan_clk);
      #(HOLD);
      adc_data = stimulus(n);
      adc_valid = 1'b1;
      @(posedge scan_clk);
      #(HOLD);
      adc_valid = 1'b0;
    end
    wait_frames(4, 10 * US);
    for (int f = 0; f < 4; f++)
      if (check_numbered(f, f, "test mode") && header_entry(frames[f]) != map_plan[f])
        fail($sformatf("frame %0d carries entry %09x, %09x expected", f, header_entry(frames[f]), map_plan[f]));
    check_register(FRAMES_OFFSET, 32'hFFFF, 4, "FRAMES");
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS");
    foreach (frames[f])
      words += frames[f].words.size();
    note($sformatf("%0d frames of %0d words delivered on scan_clk", frame_count, words));

    // samples offered on core_clk while scan_clk rests must not be taken
    delivered = frame_count;
    @(posedge scan_clk);
    #(HOLD);
    scan_running = 0;
    core_stopped = 0;
    hclk_stopped = 0;
    start_samples(1, 2, 6 * 256);
    wait_samples(6 * 256);
    @(posedge core_clk);
    core_stopped = 1;
    hclk_stopped = 1;
    #(20 * NS);
    scan_running = 1;
    repeat (1000) @(posedge scan_clk);
    if (frame_count != delivered)
      fail($sformatf("%0d frames delivered from samples offered on core_clk", frame_count - delivered));
    check_register(FRAMES_OFFSET, 32'hFFFF, 4, "FRAMES after samples on core_clk");
    check_register(OVERRUNS_OFFSET, 32'hFFFF, 0, "OVERRUNS after samples on core_clk");
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      begin
        #(100 * US);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "sustained": run_sustained();
      "overrun": run_overrun();
      "gating": run_gating();
      "map_race": run_map_race();
      "swap": run_swap();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "ahb_reset": run_ahb_reset();
      "first_access": run_first_access();
      "reset_phase": begin
        run_reset_phase();
        restart_for_test_mode();
        run_test_mode();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
