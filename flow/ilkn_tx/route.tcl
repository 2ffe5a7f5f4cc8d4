source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_tx/report.tcl

read_db build/ilkn_tx/4_place.odb
read_sdc constraints/ilkn_tx.func.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the route is kept with its overflow, which the report lists by layer
global_route -allow_congestion -verbose \
  -congestion_report_file build/ilkn_tx/logs/5_route_congestion.rpt

write_db build/ilkn_tx/5_route.odb
write_guides build/ilkn_tx/5_route.guide
report_cut_demand build/ilkn_tx/5_route.guide

estimate_parasitics -global_routing
report_clock_slack slow

gui::show "source flow/ilkn_tx/images.tcl" false
