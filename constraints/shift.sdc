set_units -time ps -capacitance fF

# scan_clk reaches every root through the test muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: every root on scan_clk, dividers bypassed, clock gates open
set_case_analysis 1 [get_ports {test_mode scan_en}]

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
set outside [at_mean_arrival scan_clk]

# scan chains, 40% of the period each way
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# the tester holds the functional ports on scan_clk with the same budget
set functional_inputs [get_ports {core_rst_n adc_data* adc_valid link_rst_n m_axis_tready hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata*}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
