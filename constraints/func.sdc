set_units -time ps -capacitance fF

# core_clk and its divided clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

set div2_mux [get_cells -filter "ref_name =~ AO22*" *u_clocks.u_div2_mux.*]
create_generated_clock -name div2_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins -of_objects $div2_mux -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks div2_clk]

set div4_mux [get_cells -filter "ref_name =~ AO22*" *u_clocks.u_div4_mux.*]
create_generated_clock -name div4_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins -of_objects $div4_mux -filter "direction == output"]
set_clock_uncertainty -setup 120 [get_clocks div4_clk]

# link_clk
create_clock -name link_clk -period 3200 [get_ports link_clk]
set_clock_uncertainty -setup 96 [get_clocks link_clk]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]

set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: the test muxes pass the functional clocks
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the rams have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

source /opt/signoff/sdc.tcl

# converter port
set outside [at_mean_arrival core_clk]
set converter_inputs [get_ports {adc_data* adc_valid}]
set_input_delay {*}$outside -max 450 $converter_inputs
set_input_delay {*}$outside -min 0 $converter_inputs

# stream port
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 1400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 1400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# ahb-lite slave
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata*}]
set_input_delay {*}$outside -max 2500 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$outside -max 2500 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# asynchronous resets
set core_reset_first [get_pins *u_clocks.u_core_reset_sync.first_stage*/D]
set hclk_first [get_pins *u_regs.u_sync.first_stage*/D]
set link_reset_first [get_pins *u_clocks.u_link_reset_sync.first_stage*/D]

# core_rst_n enters the core reset synchronizer, bounded to a core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
# asynchronous input, no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first

# core_rst_n also enters the hclk synchronizer that raises CORE_DOWN
set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n] -to $hclk_first
# asynchronous input, no hold relation to hclk
set_false_path -hold -from [get_ports core_rst_n] -to $hclk_first

# link_rst_n enters the link reset synchronizer, bounded to a link period
set_max_delay 3200 -ignore_clock_latency -from [get_ports link_rst_n] -to $link_reset_first
# asynchronous input, no hold relation to link_clk
set_false_path -hold -from [get_ports link_rst_n] -to $link_reset_first

# link_rst_n also gates m_axis_tvalid at the port, with no register between
set_max_delay 3200 -ignore_clock_latency -from [get_ports link_rst_n] -to [get_ports m_axis_tvalid]
# asynchronous input, no hold relation to link_clk
set_false_path -hold -from [get_ports link_rst_n] -to [get_ports m_axis_tvalid]

# hclk to core_clk: coefficient and swap handshakes
set core_first [get_pins {*u_window.u_coef_req_sync.first_stage*/D *u_window.u_swap_req_sync.first_stage*/D}]
set coefficient_request [get_cells {coef_write* coef_addr* coef_wdata*}]

# coef_req and swap_req into their synchronizers, bounded to a core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $core_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks hclk] -to $core_first

# the coefficient request bus is held from req to ack and read only after coef_req is synchronized
set_max_delay 1000 -ignore_clock_latency -from $coefficient_request -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from $coefficient_request -to [get_clocks core_clk]

# hclk to div2_clk: configuration, map and status handshakes
set div2_first [get_pins {*u_alloc.u_cfg_sync.first_stage*/D *u_alloc.u_map_sync.first_stage*/D *u_alloc.u_status.u_ack_sync.first_stage*/D}]
set div2_request [get_cells {cfg_budget* cfg_target* cfg_gain* cfg_bias* cfg_active_set* map_write* map_addr* map_wdata*}]

# cfg_req, map_req and status_ack into their synchronizers, bounded to a div2 period
set_max_delay 2000 -ignore_clock_latency -from [get_clocks hclk] -to $div2_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks hclk] -to $div2_first

# the configuration and map request buses are held from req to ack and read only after req is synchronized
set_max_delay 2000 -ignore_clock_latency -from $div2_request -to [get_clocks div2_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from $div2_request -to [get_clocks div2_clk]

# core, div2 and div4 to hclk: acknowledges, status request and div4_reset
set hclk_response [get_cells {coef_rdata* map_rdata* status_frames* status_dropped* status_overruns* status_fill* status_active_set* status_events*}]

# acknowledges, status_req and div4_reset into the hclk synchronizer, bounded to an hclk period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks {core_clk div2_clk div4_clk}] -to $hclk_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks {core_clk div2_clk div4_clk}] -to $hclk_first

# coefficient, map and status responses are held until the request or acknowledge falls
set_max_delay 5000 -ignore_clock_latency -from $hclk_response -to [get_clocks hclk]
# asynchronous clocks, no hold relation
set_false_path -hold -from $hclk_response -to [get_clocks hclk]

# div4_clk to link_clk: output buffer pointers, length fifo and flush
set link_gray_first [get_pins {*u_stream.u_write_pointer_sync.first_stage*/D *u_stream.u_length_write_sync.first_stage*/D}]
set link_flush_first [get_pins *u_stream.u_flush_sync.first_stage*/D]
set frame_lengths [get_cells frame_lengths*]

# gray write pointers step by one, bounded to the faster link period
set_max_delay 3200 -ignore_clock_latency -from [get_clocks div4_clk] -to $link_gray_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks div4_clk] -to $link_gray_first

# flush_req into the link synchronizer, bounded to a link period
set_max_delay 3200 -ignore_clock_latency -from [get_clocks div4_clk] -to $link_flush_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks div4_clk] -to $link_flush_first

# a length fifo entry is written before its gray pointer moves and held until it is read
set_max_delay 3200 -ignore_clock_latency -from $frame_lengths -to [get_clocks link_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from $frame_lengths -to [get_clocks link_clk]

# link_clk to div4_clk: read pointers and flush
set div4_gray_first [get_pins {*u_packer.u_read_pointer_sync.first_stage*/D *u_packer.u_length_read_sync.first_stage*/D}]
set div4_flush_first [get_pins *u_packer.u_flush_sync.first_stage*/D]

# gray read pointers step by one, bounded to the faster link period
set_max_delay 3200 -ignore_clock_latency -from [get_clocks link_clk] -to $div4_gray_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to $div4_gray_first

# flush_ack and link_flush_req into the div4 synchronizer, bounded to a div4 period
set_max_delay 4000 -ignore_clock_latency -from [get_clocks link_clk] -to $div4_flush_first
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to $div4_flush_first

# scan links between clock families
# scan_en is held at 0 in func, so no scan flip-flop selects its scan input, and the links of a chain that pass from
# one clock family to the next from these lockup latches carry no func data; bounded to the fastest capturing
# period, as every crossing is
set_max_delay 2000 -ignore_clock_latency -from [get_cells -quiet scan_lockup_family_*]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_cells -quiet scan_lockup_family_*]
