set scan_period 10000.0

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# the root and bypass muxes put every flop, the lanes' too, on scan_clk
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so it takes 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# the forwarded clock ports carry scan_clk in shift mode, through the gates that forward the divided clocks in
# functional mode; they are clocks to the tester as to the client, so here too they are generated clocks, not data
# outputs timed against scan_clk
create_generated_clock -name cl_clk -source [get_ports scan_clk] -divide_by 1 [get_ports cl_clk]
create_generated_clock -name s_axil_aclk -source [get_ports scan_clk] -divide_by 1 [get_ports s_axil_aclk]

set scan_clock [at_mean_arrival scan_clk]

# test interface
set data_inputs [get_ports {cl_valid cl_data* cl_chan* cl_sop cl_eop cl_mty* cl_err cl_xoff* cl_fc_status*
  s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid
  s_axil_rready pass_in* scan_in*}]
set_input_delay {*}$scan_clock -max [expr {0.3 * $scan_period}] $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs

set data_outputs [get_ports {cl_ready cl_credit_valid cl_credit_chan* s_axil_aresetn s_axil_awready s_axil_wready
  s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid pass_out* pma_l*_data* scan_out*}]
set_output_delay {*}$scan_clock -max [expr {0.3 * $scan_period}] $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# resets
# in shift mode the reset synchronisers pass rst_n straight through, so the tester holds it and only its delay is bounded
set_max_delay -ignore_clock_latency [expr {0.3 * $scan_period}] -from [get_ports rst_n]
# no hold check applies to the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# pass_rst_n likewise passes straight through its synchroniser
set_max_delay -ignore_clock_latency [expr {0.3 * $scan_period}] -from [get_ports pass_rst_n]
# no hold check applies to the asynchronous pass_rst_n
set_false_path -hold -from [get_ports pass_rst_n]
