# the fast corner alone, for the same reason as in the lane
set corners {fast}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_tx/5_1_cts.odb
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# only the divider buffers that the generated clocks start on are held, since the tree builder reconnects the gates
set_dont_touch [get_cells -hierarchical *_buf/u_cell]

estimate_parasitics -placement
report_clock_tree fast
report_clock_slack fast

# hold repair
# the margin covers the extracted wires, as in the lane; the SRAM inputs need about 50 ps of hold at every corner
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

write_db build/ilkn_tx/5_cts.odb

estimate_parasitics -placement
report_cells
report_clock_tree fast
report_clock_slack fast
report_checks -path_delay min -group_path_count 3 -format end
