set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl
source flow/ilkn_tx/report.tcl

read_db build/ilkn_tx/5_cts.odb
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# layers
# the top routes to M7, and over the lanes it may use M7 alone, which the lanes' abstracts enforce
set_routing_layers -signal M2-M7 -clock M4-M7
# the buses that cross the strip run straight on M4 and M6, whose long wires need less reserve than the
# local layers. With 0.25 on every layer, 52 gcells along the edges of the rank column stayed one track
# over after five rerouting passes.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# global route
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt

# repair on the routed estimate
# the long scan input wires to the lanes missed setup by up to 47 ps on the global route's wires, so
# setup is repaired once more and the moved cells are routed again
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt

write_db build/ilkn_tx/6_1_global_route.odb
write_guides build/ilkn_tx/6_route.guide
report_cut_demand build/ilkn_tx/6_route.guide

estimate_parasitics -global_routing
report_cells
report_clock_tree slow
report_clock_slack slow

gui::show "source flow/ilkn_tx/images.tcl" false

# timing judged at global route
set worst_slack inf
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
  set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
}
if {$worst_slack < -20.0} {
  report_checks -path_delay max -format full_clock_expanded
  error [format "setup at global route is %.1f ps, too far from closure for detailed routing" $worst_slack]
}

# detailed route
detailed_route -output_drc build/ilkn_tx/logs/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# antennas
# as in the lane, the kit has no antenna rules or diode, so antennas are only checked
check_antennas -report_file build/ilkn_tx/logs/6_route_antennas.rpt

write_db build/ilkn_tx/6_route.odb
