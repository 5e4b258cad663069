module sbc (
    input         core_clk,
    input         core_rst_n,
    input  [11:0] adc_data,
    input         adc_valid,

    input         link_clk,
    input         link_rst_n,
    output [31:0] m_axis_tdata,
    output        m_axis_tvalid,
    output        m_axis_tlast,
    input         m_axis_tready,

    input         hclk,
    input         hresetn,
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input   [1:0] ahb_htrans,
    input         ahb_hwrite,
    input   [2:0] ahb_hsize,
    input   [2:0] ahb_hburst,
    input   [3:0] ahb_hprot,
    input         ahb_hready,
    input  [31:0] ahb_hwdata,
    output [31:0] ahb_hrdata,
    output        ahb_hreadyout,
    output        ahb_hresp,
    output        irq,

    input         scan_clk,
    input         test_mode,
    input         scan_en,
    input   [7:0] scan_in,
    output  [7:0] scan_out
);

    wire window_enable;
    wire transform_enable;
    wire core_root;
    wire div2_root;
    wire div4_root;
    wire link_root;
    wire hclk_root;
    wire window_clk;
    wire transform_clk;
    wire core_reset;
    wire div2_reset;
    wire div4_reset;
    wire link_reset;
    wire div2_launch;
    wire div4_launch;
    wire div4_launch_div2;

    wire cfg_req;
    wire [12:0] cfg_budget;
    wire [8:0] cfg_target;
    wire [2:0] cfg_gain;
    wire [23:0] cfg_bias;
    wire cfg_active_set;
    wire cfg_ack;
    wire map_req;
    wire map_write;
    wire [7:0] map_addr;
    wire [33:0] map_wdata;
    wire map_ack;
    wire [33:0] map_rdata;
    wire coef_req;
    wire coef_write;
    wire [6:0] coef_addr;
    wire [63:0] coef_wdata;
    wire coef_ack;
    wire [63:0] coef_rdata;
    wire swap_req;
    wire swap_ack;
    wire status_req;
    wire [15:0] status_frames;
    wire [15:0] status_dropped;
    wire [15:0] status_overruns;
    wire [8:0] status_fill;
    wire status_active_set;
    wire [2:0] status_events;
    wire status_ack;

    wire pair_start;
    wire history_write;
    wire history_write_select;
    wire [6:0] history_write_address;
    wire [63:0] history_write_data;
    wire samples_ready;
    wire backlog_overrun;

    wire history_read_enable;
    wire [6:0] history_read_address0;
    wire [6:0] history_read_address1;
    wire history_read_zero0;
    wire history_read_zero1;
    wire history_read_swap;
    wire [63:0] block_a_word;
    wire [63:0] block_b_word;

    wire config_valid;
    wire config_active_set;
    wire token_request;
    wire [15:0] token_request_frame;
    wire token_response;
    wire [15:0] token_frame;
    wire [31:0] token_mask;
    wire [1:0] token_class;
    wire [15:0] overrun_count;
    wire active_set;
    wire [191:0] window_output;
    wire transform_step_valid;
    wire [6:0] transform_step;
    wire transform_snapshot;
    wire [5:0] transform_emit_index;
    wire band_valid;
    wire band_first;
    wire [15:0] band_frame;
    wire [31:0] band_mask;
    wire [1:0] band_class;
    wire band_overrun;

    wire [23:0] band_sample;

    wire scale_done;
    wire [15:0] scale_frame;
    wire [31:0] scale_mask;
    wire [1:0] scale_class;
    wire scale_overrun;
    wire scale_bank;
    wire [191:0] scale_factors;
    wire quant_read_enable;
    wire quant_read_bank;
    wire [7:0] quant_read_addr;
    wire [31:0] quant_read_data;

    wire [8:0] buffer_fill;
    wire [15:0] frames_written;
    wire [15:0] frames_dropped;
    wire frame_toggle;
    wire [15:0] frame_number;
    wire [15:0] frame_length;
    wire [31:0] frame_mask;
    wire [1:0] frame_class;
    wire [5:0] frame_bands;
    wire [6:0] frame_threshold;
    wire [12:0] frame_pool;
    wire frame_overrun;
    wire [319:0] side_words;
    wire [3:0] side_count;
    wire [7:0] code_count;
    wire quant_start;
    wire quant_bank;
    wire [127:0] quant_alloc;
    wire [191:0] quant_factors;

    wire [63:0] code_data;
    wire [1:0] code_words;
    wire code_end;

    wire obuf_write_enable;
    wire [7:0] obuf_write_address;
    wire [63:0] obuf_write_data;
    wire [63:0] obuf_write_mask;
    wire [8:0] write_pointer_gray;
    wire [3:0] length_pointer_gray;
    wire [63:0] frame_lengths;
    wire flush_req;
    wire [8:0] read_pointer_gray;
    wire [3:0] length_read_gray;
    wire flush_ack;
    wire link_flush_req;

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

    sbc_clocks u_clocks (
        .core_clk(core_clk),
        .link_clk(link_clk),
        .hclk(hclk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .core_rst_n(core_rst_n),
        .link_rst_n(link_rst_n),
        .window_enable(window_enable),
        .transform_enable(transform_enable),
        .core_root(core_root),
        .div2_root(div2_root),
        .div4_root(div4_root),
        .link_root(link_root),
        .hclk_root(hclk_root),
        .window_clk(window_clk),
        .transform_clk(transform_clk),
        .core_reset(core_reset),
        .div2_reset(div2_reset),
        .div4_reset(div4_reset),
        .link_reset(link_reset),
        .div2_launch(div2_launch),
        .div4_launch(div4_launch),
        .div4_launch_div2(div4_launch_div2)
    );

    sbc_regs u_regs (
        .hclk(hclk_root),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hready(ahb_hready),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .irq(irq),
        .core_rst_n(core_rst_n),
        .div4_reset(div4_reset),
        .cfg_req(cfg_req),
        .cfg_budget(cfg_budget),
        .cfg_target(cfg_target),
        .cfg_gain(cfg_gain),
        .cfg_bias(cfg_bias),
        .cfg_active_set(cfg_active_set),
        .cfg_ack(cfg_ack),
        .map_req(map_req),
        .map_write(map_write),
        .map_addr(map_addr),
        .map_wdata(map_wdata),
        .map_ack(map_ack),
        .map_rdata(map_rdata),
        .coef_req(coef_req),
        .coef_write(coef_write),
        .coef_addr(coef_addr),
        .coef_wdata(coef_wdata),
        .coef_ack(coef_ack),
        .coef_rdata(coef_rdata),
        .swap_req(swap_req),
        .swap_ack(swap_ack),
        .status_req(status_req),
        .status_frames(status_frames),
        .status_dropped(status_dropped),
        .status_overruns(status_overruns),
        .status_fill(status_fill),
        .status_active_set(status_active_set),
        .status_events(status_events),
        .status_ack(status_ack)
    );

    sbc_capture u_capture (
        .core_root(core_root),
        .core_reset(core_reset),
        .adc_data(adc_data),
        .adc_valid(adc_valid),
        .pair_start(pair_start),
        .history_write(history_write),
        .history_write_select(history_write_select),
        .history_write_address(history_write_address),
        .history_write_data(history_write_data),
        .samples_ready(samples_ready),
        .backlog_overrun(backlog_overrun)
    );

    sbc_history u_history (
        .scan_en(scan_en),
        .core_root(core_root),
        .core_reset(core_reset),
        .history_write(history_write),
        .history_write_select(history_write_select),
        .history_write_address(history_write_address),
        .history_write_data(history_write_data),
        .history_read_enable(history_read_enable),
        .history_read_address0(history_read_address0),
        .history_read_address1(history_read_address1),
        .history_read_zero0(history_read_zero0),
        .history_read_zero1(history_read_zero1),
        .history_read_swap(history_read_swap),
        .block_a_word(block_a_word),
        .block_b_word(block_b_word)
    );

    sbc_window u_window (
        .scan_en(scan_en),
        .core_root(core_root),
        .window_clk(window_clk),
        .core_reset(core_reset),
        .div2_launch(div2_launch),
        .config_valid(config_valid),
        .config_active_set(config_active_set),
        .token_request(token_request),
        .token_request_frame(token_request_frame),
        .token_response(token_response),
        .token_frame(token_frame),
        .token_mask(token_mask),
        .token_class(token_class),
        .coef_req(coef_req),
        .coef_write(coef_write),
        .coef_addr(coef_addr),
        .coef_wdata(coef_wdata),
        .coef_ack(coef_ack),
        .coef_rdata(coef_rdata),
        .swap_req(swap_req),
        .swap_ack(swap_ack),
        .overrun_count(overrun_count),
        .active_set(active_set),
        .window_enable(window_enable),
        .transform_enable(transform_enable),
        .samples_ready(samples_ready),
        .backlog_overrun(backlog_overrun),
        .pair_start(pair_start),
        .history_read_enable(history_read_enable),
        .history_read_address0(history_read_address0),
        .history_read_address1(history_read_address1),
        .history_read_zero0(history_read_zero0),
        .history_read_zero1(history_read_zero1),
        .history_read_swap(history_read_swap),
        .block_a_word(block_a_word),
        .block_b_word(block_b_word),
        .window_output(window_output),
        .transform_step_valid(transform_step_valid),
        .transform_step(transform_step),
        .transform_snapshot(transform_snapshot),
        .transform_emit_index(transform_emit_index),
        .band_valid(band_valid),
        .band_first(band_first),
        .band_frame(band_frame),
        .band_mask(band_mask),
        .band_class(band_class),
        .band_overrun(band_overrun)
    );

    sbc_transform u_transform (
        .transform_clk(transform_clk),
        .div2_launch(div2_launch),
        .window_output(window_output),
        .transform_step_valid(transform_step_valid),
        .transform_step(transform_step),
        .transform_snapshot(transform_snapshot),
        .transform_emit_index(transform_emit_index),
        .band_sample(band_sample)
    );

    sbc_scale u_scale (
        .scan_en(scan_en),
        .div2_root(div2_root),
        .div2_reset(div2_reset),
        .band_valid(band_valid),
        .band_sample(band_sample),
        .band_first(band_first),
        .band_frame(band_frame),
        .band_mask(band_mask),
        .band_class(band_class),
        .band_overrun(band_overrun),
        .scale_done(scale_done),
        .scale_frame(scale_frame),
        .scale_mask(scale_mask),
        .scale_class(scale_class),
        .scale_overrun(scale_overrun),
        .scale_bank(scale_bank),
        .scale_factors(scale_factors),
        .quant_read_enable(quant_read_enable),
        .quant_read_bank(quant_read_bank),
        .quant_read_addr(quant_read_addr),
        .quant_read_data(quant_read_data)
    );

    sbc_alloc u_alloc (
        .scan_en(scan_en),
        .div2_root(div2_root),
        .div2_reset(div2_reset),
        .div4_launch_div2(div4_launch_div2),
        .scale_done(scale_done),
        .scale_frame(scale_frame),
        .scale_mask(scale_mask),
        .scale_class(scale_class),
        .scale_overrun(scale_overrun),
        .scale_bank(scale_bank),
        .scale_factors(scale_factors),
        .token_request(token_request),
        .token_request_frame(token_request_frame),
        .token_response(token_response),
        .token_frame(token_frame),
        .token_mask(token_mask),
        .token_class(token_class),
        .cfg_req(cfg_req),
        .cfg_budget(cfg_budget),
        .cfg_target(cfg_target),
        .cfg_gain(cfg_gain),
        .cfg_bias(cfg_bias),
        .cfg_active_set(cfg_active_set),
        .cfg_ack(cfg_ack),
        .map_req(map_req),
        .map_write(map_write),
        .map_addr(map_addr),
        .map_wdata(map_wdata),
        .map_ack(map_ack),
        .map_rdata(map_rdata),
        .status_req(status_req),
        .status_frames(status_frames),
        .status_dropped(status_dropped),
        .status_overruns(status_overruns),
        .status_fill(status_fill),
        .status_active_set(status_active_set),
        .status_events(status_events),
        .status_ack(status_ack),
        .config_valid(config_valid),
        .config_active_set(config_active_set),
        .overrun_count(overrun_count),
        .active_set(active_set),
        .buffer_fill(buffer_fill),
        .frames_written(frames_written),
        .frames_dropped(frames_dropped),
        .frame_toggle(frame_toggle),
        .frame_number(frame_number),
        .frame_length(frame_length),
        .frame_mask(frame_mask),
        .frame_class(frame_class),
        .frame_bands(frame_bands),
        .frame_threshold(frame_threshold),
        .frame_pool(frame_pool),
        .frame_overrun(frame_overrun),
        .side_words(side_words),
        .side_count(side_count),
        .code_count(code_count),
        .quant_start(quant_start),
        .quant_bank(quant_bank),
        .quant_alloc(quant_alloc),
        .quant_factors(quant_factors)
    );

    sbc_quant u_quant (
        .div2_root(div2_root),
        .div2_reset(div2_reset),
        .div4_launch_div2(div4_launch_div2),
        .quant_start(quant_start),
        .quant_bank(quant_bank),
        .quant_alloc(quant_alloc),
        .quant_factors(quant_factors),
        .quant_read_enable(quant_read_enable),
        .quant_read_bank(quant_read_bank),
        .quant_read_addr(quant_read_addr),
        .quant_read_data(quant_read_data),
        .code_data(code_data),
        .code_words(code_words),
        .code_end(code_end)
    );

    sbc_packer u_packer (
        .div4_root(div4_root),
        .div4_reset(div4_reset),
        .frame_toggle(frame_toggle),
        .frame_number(frame_number),
        .frame_length(frame_length),
        .frame_mask(frame_mask),
        .frame_class(frame_class),
        .frame_bands(frame_bands),
        .frame_threshold(frame_threshold),
        .frame_pool(frame_pool),
        .frame_overrun(frame_overrun),
        .side_words(side_words),
        .side_count(side_count),
        .code_count(code_count),
        .code_data(code_data),
        .code_words(code_words),
        .code_end(code_end),
        .buffer_fill(buffer_fill),
        .frames_written(frames_written),
        .frames_dropped(frames_dropped),
        .obuf_write_enable(obuf_write_enable),
        .obuf_write_address(obuf_write_address),
        .obuf_write_data(obuf_write_data),
        .obuf_write_mask(obuf_write_mask),
        .write_pointer_gray(write_pointer_gray),
        .length_pointer_gray(length_pointer_gray),
        .frame_lengths(frame_lengths),
        .flush_req(flush_req),
        .read_pointer_gray(read_pointer_gray),
        .length_read_gray(length_read_gray),
        .flush_ack(flush_ack),
        .link_flush_req(link_flush_req)
    );

    // tvalid is low from the moment link_rst_n asserts, ahead of its
    // synchronizer, as AXI4-Stream asks during reset
    wire stream_valid;

    assign m_axis_tvalid = stream_valid & link_rst_n;

    sbc_stream u_stream (
        .scan_en(scan_en),
        .link_root(link_root),
        .link_reset(link_reset),
        .div4_root(div4_root),
        .obuf_write_enable(obuf_write_enable),
        .obuf_write_address(obuf_write_address),
        .obuf_write_data(obuf_write_data),
        .obuf_write_mask(obuf_write_mask),
        .write_pointer_gray(write_pointer_gray),
        .length_pointer_gray(length_pointer_gray),
        .frame_lengths(frame_lengths),
        .flush_req(flush_req),
        .read_pointer_gray(read_pointer_gray),
        .length_read_gray(length_read_gray),
        .flush_ack(flush_ack),
        .link_flush_req(link_flush_req),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(stream_valid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready)
    );
endmodule
