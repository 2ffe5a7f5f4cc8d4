set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
source flow/kit.tcl
if {$level eq "ilkn_tx"} {
  source flow/ilkn_tx/macros.tcl
}

read_db build/$level/6_final.odb

# no driver on the ports, as in the lane's own views, because write_timing_model would add the clock port's
# driver to every arc. The top's constraints set the driver without a guard, so the command is skipped here.
set timing_views 1
set clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source flow/handoff/records.tcl
read_sdc constraints/$level.func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef build/$level/6_final.spef

file mkdir build/handoff/$level
set model build/handoff/$level/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model
set spef build/$level/6_final.spef
source flow/handoff/forwarded.tcl

# the same derate correction as the lane's own views, which leaves the session at nominal delays
source flow/handoff/derate.tcl
forwarded_arcs $model
