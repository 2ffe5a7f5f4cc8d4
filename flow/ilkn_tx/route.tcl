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
set_global_routing_layer_adjustment M2-M7 0.25

# global route
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt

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
