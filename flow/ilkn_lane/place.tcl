source flow/kit.tcl
source flow/scan.tcl

read_db build/ilkn_lane/3_grid.odb
read_sdc constraints/ilkn_lane.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_touch [get_cells -hierarchical */u_cell]

# scan chains
# a first placement only orders the chains, which are then stitched by location before the real placement
global_placement -density 0.6
stitch_scan_chains

# port buffers
# buffer_ports passes over inputs under case analysis, so those get theirs by insert_buffer
buffer_ports
foreach port {scan_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -density 0.6 -timing_driven -routability_driven
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db build/ilkn_lane/4_place.odb
