set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/kit.tcl

read_db build/ilkn_lane/6_final.odb

# the model leaves out the port drivers, because write_timing_model would add the clock port's driver to every arc
set timing_views 1
set clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_lane/6_final.spef

# the model is written before anything is timed, because its output arcs came out about 18 ps slower at SS when the
# session had been timed first
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/ilkn_lane/views"}]
file mkdir $views
set model $views/ilkn_lane_$corner.lib
write_timing_model -library_name ilkn_lane_$corner -cell_name ilkn_lane $model

# the derate correction (flow/handoff/derate.tcl)
set spef build/ilkn_lane/6_final.spef
source flow/handoff/derate.tcl

# the top may use only M7 over the lane, so its empty side margins are blocked in this session as well, which
# stretches the abstract's M1 to M6 obstructions over the whole outline
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/ilkn_lane.lef
}
