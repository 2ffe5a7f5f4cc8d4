set corner $::env(TIMING_CORNER)
set corners [list $corner]
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_tx/6_final.odb
# parasitics before the constraints and again after them, as in sign-off's sessions
read_spef build/ilkn_tx/6_final.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_final.spef

report_clock_tree $corner
report_clock_slack $corner
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -format full_clock_expanded
