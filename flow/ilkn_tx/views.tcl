set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/kit.tcl

read_db build/ilkn_lane/4_place.odb

# the model leaves out the port drivers, because write_timing_model would add the clock port's driver to every arc
set timing_views 1
read_sdc constraints/ilkn_lane.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir build/ilkn_lane/views
write_timing_model -library_name ilkn_lane_$corner -cell_name ilkn_lane build/ilkn_lane/views/ilkn_lane_$corner.lib

# the lane routes every layer up to M6, so each layer that it uses is blocked whole
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/ilkn_lane/views/ilkn_lane.lef
}
