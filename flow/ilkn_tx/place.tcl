source flow/kit.tcl
source flow/scan.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl
source flow/ilkn_tx/report.tcl

read_db build/ilkn_tx/3_grid.odb
read_sdc constraints/ilkn_tx.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# only the divider buffers that the generated clocks start on are held, because the timing-driven placer
# stops with RSZ-3006 on a held clock gate when it buffers the gate's enable
set_dont_touch [get_cells -hierarchical *_buf/u_cell]

# scan chains
# a first placement orders the chains, and the pass-through rank takes a chain of its own so that no shift path
# joins pass_clk to the core clocks
global_placement -density 0.6
stitch_scan_chains 19 u_pass_rank/*
stitch_scan_chains {16 17 18}

# port buffers
# buffer_ports passes over inputs under case analysis, so those get theirs by insert_buffer
buffer_ports
foreach port {scan_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -density 0.3 -timing_driven -routability_driven
estimate_parasitics -placement

# macro keep-outs
# no cell may stand within 1.08 um of a lane or an SRAM. Hard placement blockages hold that through the
# legalisation below and every later one; they come after global placement, which diverged at its first
# iteration with them in place (GPL-0304).
set block [ord::get_db_block]
set keep_out [ord::microns_to_dbu 1.08]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $keep_out, [$core_box xMin])}] \
      [expr {max([$box yMin] - $keep_out, [$core_box yMin])}] [expr {min([$box xMax] + $keep_out, [$core_box xMax])}] \
      [expr {min([$box yMax] + $keep_out, [$core_box yMax])}]
  }
}

# repair_design passes over nets held constant by case analysis, which would leave the scan enable unbuffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

write_db build/ilkn_tx/4_place.odb

estimate_parasitics -placement
report_design_area
report_clock_slack slow
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
