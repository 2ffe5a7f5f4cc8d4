# the fast corner alone, since with both corners loaded the divided clocks reach their fast-corner
# registers at the slow corner's time, and repair would pad crossings that have no hold miss
set corners {fast}
source flow/kit.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_lane/5_1_cts.odb
set clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

estimate_parasitics -placement
report_clock_tree fast
report_clock_slack fast

# hold repair
# the margin covers the extracted wires, which took about 7 ps from the estimate, and flat timing at
# the top, where hold inside the lane reads a few ps worse than alone
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

write_db build/ilkn_lane/5_cts.odb

estimate_parasitics -placement
report_cells
report_clock_tree fast
report_clock_slack fast
report_checks -path_delay min -group_path_count 3 -format end
