# one corner a session: with both loaded, the divided clocks get the slow corner's arrival at their
# dividers at the fast corner too, which would send hold repair after misses that do not exist
set corners {slow}
source flow/kit.tcl
source flow/ilkn_lane/report.tcl

read_db build/ilkn_lane/4_place.odb
read_sdc constraints/ilkn_lane.func.sdc
source $platform/setRC.tcl
# the platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_touch [get_cells -hierarchical */u_cell]

# divider at the root
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_pin [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $micron}]
set root_y [expr {[$clock_pin yMin] / double($micron) - 3.0}]
foreach inst [$block getInsts] {
  if {[string match u_clocking/u_div* [$inst getName]]} {
    place_inst -name [$inst getName] -location [list $root_x $root_y] -status PLACED
  }
}
detailed_placement
check_placement

# core_clk root
# the divider flops take the pin through a buffer of their own, so that no register sits on the pin net.
# Every other core_clk register hangs below one root buffer, which is delayed after the tree until it
# matches the divided clocks.
set divider_loads {}
set core_loads {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  if {[string match *u_divider/div* [get_full_name $pin]]} {
    lappend divider_loads $pin
  } else {
    lappend core_loads $pin
  }
}
# insert_buffer appends a number to the names it is given, so the new objects are found from what it returns.
# Nets and buffers take different names, since a net named like an instance breaks the SPEF's node names.
insert_buffer -net core_clk -load_pins $divider_loads -buffer_cell BUFx4f_ASAP7_75t_L \
  -location [list $root_x $root_y] -buffer_name core_clk_divider -net_name core_clk_divided
set root [get_full_name [insert_buffer -net core_clk -load_pins $core_loads -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list $root_x [expr {$root_y - 1.0}]] -buffer_name core_clk_root -net_name core_clk_leaves]]
set leaves [get_full_name [get_nets -of_objects [get_pins $root/Y]]]

# clock tree
clock_tree_synthesis -clk_nets [list $leaves clk_div2 clk_div4] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree slow

# core_clk delay
# buffers go in one at a time ahead of the root. The chain first reaches the time at which the divider
# feeds its clock buffer: there the bypass muxes take core_clk for shift mode, so that the divided trees,
# which skip the divider in that mode, stay level with core_clk. The chain then grows until core_clk
# arrives with the later divided clock.
set delays {}
proc add_delay {} {
  global delays root root_x root_y
  lappend delays [get_full_name [insert_buffer -net [get_nets -of_objects [get_pins $root/A]] \
    -load_pins [get_pins $root/A] -buffer_cell BUFx2_ASAP7_75t_L -location [list $root_x [expr {$root_y - 1.0}]] \
    -buffer_name core_clk_delay -net_name core_clk_delayed]]
  estimate_parasitics -placement
}
set divider_arrival [get_property [get_pins u_clocking/u_divider/u_div2_buf/u_cell/A] arrival_max_rise]
add_delay
while {[get_property [get_pins [lindex $delays end]/Y] arrival_max_rise] < $divider_arrival
    && [llength $delays] < 20} {
  add_delay
}

# scan bypass tap
set tap [lindex $delays end]
set tap_net [[[$block findInst $tap] findITerm Y] getNet]
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[string match u_clocking/u_div*_mux/* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
estimate_parasitics -placement

while {[mean_insertion core_clk] < max([mean_insertion clk_div2], [mean_insertion clk_div4]) - 20.0
    && [llength $delays] < 30} {
  add_delay
}
puts "core_clk delay buffers: [llength $delays], bypass muxes on $tap"
report_clock_tree slow

# design rules
# the functional constraints hold scan_en by case analysis, which keeps repair_design off its tree,
# so the case analysis is lifted here and comes back with the constraints that follow. The margin
# covers the routed wires, which gave the SE pins 40 ps more slew than the estimate.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20

# constraints on the built tree
set clock_tree_built 1
read_sdc constraints/ilkn_lane.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at the slow corner
# hold gets a repair of its own here too, since the fast-corner repair that follows leaves crossings
# within a few ps at this corner
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_db build/ilkn_lane/5_1_cts.odb

estimate_parasitics -placement
report_cells
report_clock_tree slow
report_clock_slack slow
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
