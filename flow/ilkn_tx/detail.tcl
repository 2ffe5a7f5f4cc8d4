# functional hold repair at the fast corner on the global route's wires, then detailed routing
# the global route stage repairs setup and hold at the slow corner, and two sessions before this one repair
# shift mode. The fast corner is repaired in a session of its own, since with both corners loaded the divided
# clocks reach their fast-corner registers at the slow corner's time. The routes are not kept in the database,
# so this session routes globally once more. Repair on the routed database was tried instead and left the
# detailed router with over a million violations after 13 minutes (run record: Top route and sign-off, second
# pass).
set corners {fast}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_tx/6_3_hold.odb
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/ilkn_tx/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree fast
report_clock_slack fast

# should the global route's estimate be refused (EST-0104), as once in the global route stage, the repair
# falls back to the placement estimate, and the log says so
if {[catch {repair_timing -hold -hold_margin 15} message]} {
  puts "repair on the global route's wires failed ($message); repairing on the placement estimate"
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 15
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt
global_connect

estimate_parasitics -global_routing
report_cells
report_clock_slack fast
report_checks -path_delay min -group_path_count 3 -format end

# detailed route
detailed_route -output_drc build/ilkn_tx/logs/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# antennas
# as in the lane, the kit has no antenna rules or diode, so antennas are only checked
check_antennas -report_file build/ilkn_tx/logs/6_route_antennas.rpt

write_db build/ilkn_tx/6_route.odb
