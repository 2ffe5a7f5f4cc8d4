set core_period [expr {1000.0 / 1.0625}]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# divided clocks
# clk_div2 is defined on the buffer after its divider register, since a clock on the register's own output stops the tree builder
create_generated_clock -name clk_div2 -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clocking/u_divider/u_div2_buf/u_cell/Y]
# clk_div4 likewise starts at the buffer after its divider register
create_generated_clock -name clk_div4 -source [get_ports core_clk] -divide_by 4 \
  [get_pins u_clocking/u_divider/u_div4_buf/u_cell/Y]

set_clock_uncertainty -setup [expr {0.03 * 2 * $core_period}] [get_clocks clk_div2]
set_clock_uncertainty -setup [expr {0.03 * 4 * $core_period}] [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks {clk_div2 clk_div4}]

# functional mode
# the bypass muxes pass the divided clocks
set_case_analysis 0 [get_ports scan_mode]
# every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# the lane's timing views leave the driver out, since write_timing_model would count it into every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core_arrival [at_mean_arrival core_clk]

# pins from the top
# the top registers every lane pin next to the lane, so each side of the pin gets half a core_clk cycle
set top_inputs [get_ports {lane_rst lane_align lane_phase* lane_id* st_word* st_count* cfg_* scan_in*}]
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $top_inputs
set_input_delay {*}$core_arrival -min 0 $top_inputs

# pins to the top
set top_outputs [get_ports {st_pull* sts_* scan_out*}]
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $top_outputs
set_output_delay {*}$core_arrival -min 0 $top_outputs

# pma interface
# the lane drives the block's PMA ports directly, so the block's 330 ps grows by 40 ps for the top's port buffer and wire
set_output_delay {*}$core_arrival -max 370 [get_ports pma_data*]
set_output_delay {*}$core_arrival -min 0 [get_ports pma_data*]
