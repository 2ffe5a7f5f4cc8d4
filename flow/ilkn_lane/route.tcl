set corners {slow}
source flow/kit.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_lane/5_cts.odb
set clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# layers
# the lane routes up to M6, which also carries its supply pins; M1 serves pin access only
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
# global_route stops on overflow, so a run that does not converge ends here
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/ilkn_lane/logs/6_route_congestion.rpt

write_db build/ilkn_lane/6_1_global_route.odb

estimate_parasitics -global_routing
report_cells
report_clock_tree slow
report_clock_slack slow

# timing judged at global route
# detailed routing starts only with setup at SS nearly met, since the router takes most of the run
set worst_slack inf
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
  set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
}
if {$worst_slack < -20.0} {
  report_checks -path_delay max -format full_clock_expanded
  error [format "setup at global route is %.1f ps, too far from closure for detailed routing" $worst_slack]
}

# detailed route
detailed_route -output_drc build/ilkn_lane/logs/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# antennas
# the kit's technology LEF has no antenna rules and no diode cell, so antennas are checked and not repaired
check_antennas -report_file build/ilkn_lane/logs/6_route_antennas.rpt

write_db build/ilkn_lane/6_route.odb
