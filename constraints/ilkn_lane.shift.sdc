set scan_period 10000.0

# scan clock
# the top drives scan_clk onto the lane's core_clk pin in shift mode
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# the bypass muxes put every flop on the clock pin
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set scan_arrival [at_mean_arrival scan_clk]

# test interface
set data_inputs [get_ports {lane_rst lane_align lane_phase* lane_id* st_word* st_count* cfg_* scan_in*}]
set_input_delay {*}$scan_arrival -max [expr {0.3 * $scan_period}] $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs

set_output_delay {*}$scan_arrival -max [expr {0.3 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]
