set core_period [expr {1000.0 / 1.0625}]
set pass_period 1600.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]

# divided clocks
# clk_div2 is defined on the buffer after its divider register, since a clock on the register's own output stops the tree builder
create_generated_clock -name clk_div2 -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clocking/u_divider/u_div2_buf/u_cell/Y]
# clk_div4 likewise starts at the buffer after its divider register
create_generated_clock -name clk_div4 -source [get_ports core_clk] -divide_by 4 \
  [get_pins u_clocking/u_divider/u_div4_buf/u_cell/Y]

set_clock_uncertainty -setup [expr {0.03 * 2 * $core_period}] [get_clocks clk_div2]
set_clock_uncertainty -setup [expr {0.03 * 4 * $core_period}] [get_clocks clk_div4]

# forwarded clocks
create_generated_clock -name cl_clk -source [get_pins u_clocking/u_divider/u_div4_buf/u_cell/Y] \
  -master_clock clk_div4 -divide_by 1 [get_ports cl_clk]
create_generated_clock -name s_axil_aclk -source [get_pins u_clocking/u_divider/u_div2_buf/u_cell/Y] \
  -master_clock clk_div2 -divide_by 1 [get_ports s_axil_aclk]

set_clock_uncertainty -setup [expr {0.03 * 4 * $core_period}] [get_clocks cl_clk]
set_clock_uncertainty -setup [expr {0.03 * 2 * $core_period}] [get_clocks s_axil_aclk]

# pass-through clock
create_clock -name pass_clk -period $pass_period [get_ports pass_clk]
set_clock_uncertainty -setup [expr {0.03 * $pass_period}] [get_clocks pass_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# the root and bypass muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so it takes 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]


# client interface
set client_clock [at_mean_arrival cl_clk]
set client_inputs [get_ports {cl_valid cl_data* cl_chan* cl_sop cl_eop cl_mty* cl_err cl_xoff* cl_fc_status*}]
set_input_delay {*}$client_clock -max 1880 $client_inputs
set_input_delay {*}$client_clock -min 0 $client_inputs
set client_outputs [get_ports {cl_ready cl_credit_valid cl_credit_chan*}]
set_output_delay {*}$client_clock -max 1880 $client_outputs
set_output_delay {*}$client_clock -min 0 $client_outputs

# control interface
set control_clock [at_mean_arrival s_axil_aclk]
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
  s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$control_clock -max 1035 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set control_outputs [get_ports {s_axil_aresetn s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$control_clock -max 1035 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs

# pass-through interface
set pass_clock [at_mean_arrival pass_clk]
set_input_delay {*}$pass_clock -max 880 [get_ports pass_in*]
set_input_delay {*}$pass_clock -min 0 [get_ports pass_in*]
set_output_delay {*}$pass_clock -max 880 [get_ports pass_out*]
set_output_delay {*}$pass_clock -min 0 [get_ports pass_out*]

# pma interface
set core_clock [at_mean_arrival core_clk]
set_output_delay {*}$core_clock -max 330 [get_ports pma_l*_data*]
set_output_delay {*}$core_clock -min 0 [get_ports pma_l*_data*]

# test interface
# chain 19 holds only the pass-through rank, so its ports go with pass_clk and chains 0 to 18 with core_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.3 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max [expr {0.3 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$pass_clock -max [expr {0.3 * $pass_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$pass_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$pass_clock -max [expr {0.3 * $pass_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$pass_clock -min 0 [get_ports {scan_out[19]}]

# resets
# rst_n is asserted asynchronously and released through the core reset synchroniser, so only its delay is bounded
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# no hold check applies to the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# pass_rst_n likewise reaches only the pass-through reset synchroniser
set_max_delay -ignore_clock_latency $pass_period -from [get_ports pass_rst_n]
# no hold check applies to the asynchronous pass_rst_n
set_false_path -hold -from [get_ports pass_rst_n]
