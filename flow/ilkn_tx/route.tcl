set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl
source flow/ilkn_tx/report.tcl
source flow/ilkn_tx/skew.tcl

read_db build/ilkn_tx/5_cts.odb
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

source flow/ilkn_tx/layers.tcl

# global route
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt

# clock balance on the routed estimate
# the tree stage balanced the branches on the placement estimate with M5 clock wires, and the routed top then
# had its core_clk registers 33 ps later and its clk_div2 registers 67 ps earlier than there. The delay chains
# ahead of the top's core_clk root, the clk_div2 head and the lanes' branch are therefore set again on the
# global route's wires, each by as many buffers as its distance from the target takes, in two rounds.
set view [open build/ilkn_lane/views/ilkn_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion]
    || $lane_insertion == 0.0} {
  error "the lane's slow view gives no insertion from its clock pin"
}
set lane_pins [get_pins u_lane*/core_clk]
proc lane_registers {} {
  global lane_pins lane_insertion
  set total 0.0
  foreach pin $lane_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $lane_pins] + 1.05 * $lane_insertion}]
}

# the chain ahead of a branch's head buffer, nearest the head first, as far as the first net with other loads
proc removable_chain {head prefix} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst $head] findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc stage_delay {cell} {
  return [expr {[get_property [get_pins $cell/Y] arrival_max_rise] - [get_property [get_pins $cell/A] arrival_max_rise]}]
}

proc set_chain {head prefix arrival target} {
  set block [ord::get_db_block]
  set chain [removable_chain $head $prefix]
  set step [expr {[llength $chain] ? [stage_delay [lindex $chain 0]] : 18.0}]
  set change [expr {round(($target - $arrival) / $step)}]
  if {$change < 0} {
    # remove_buffers refuses the buffer next to a held head (RSZ-0097), so the head is released for it. With the
    # buffers taken out in the database instead, the repair below stopped with EST-0104 (inconsistent
    # parasitics state) twice, once after a fresh global route; with remove_buffers it ran.
    set removed [lrange $chain 0 [expr {min(-$change, [llength $chain]) - 1}]]
    if {[llength $removed]} {
      unset_dont_touch [get_cells [list $head {*}$removed]]
      unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $removed]]]
      remove_buffers {*}$removed
      set_dont_touch [get_cells $head]
    }
    set change [expr {-[llength $removed]}]
  }
  set location [list [ord::dbu_to_microns [[[$block findInst $head] getBBox] xMin]] \
    [ord::dbu_to_microns [[[$block findInst $head] getBBox] yMin]]]
  # the buffers go in by odb, because insert_buffer refuses a held head (RSZ-3017) and, with the head released,
  # stopped with a floating point exception in its own legalisation after a global route
  set head_input [[$block findInst $head] findITerm A]
  unset_dont_touch [get_cells $head]
  for {set n 0} {$n < $change} {incr n} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    set upstream [$head_input getNet]
    $head_input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $head_input connect $net
    place_inst -name ${prefix}_$index -location $location -status PLACED
    set_dont_touch [get_cells ${prefix}_$index]
  }
  set_dont_touch [get_cells $head]
  puts [format "%-20s at %6.1f ps, target %6.1f ps, %d buffers of %.1f ps" $prefix $arrival $target $change $step]
}

set core_root [get_full_name [get_cells core_clk_root*]]
set lanes_root [lsearch -inline -not -glob [lmap cell [get_cells core_clk_lanes*] {get_full_name $cell}] core_clk_lanes_*]
set div2_head [get_full_name [get_cells clk_div2_head*]]

estimate_parasitics -global_routing
report_clock_tree slow
for {set round 1} {$round <= 2} {incr round} {
  set target [expr {min(max([lane_registers], [mean_insertion clk_div2], [mean_insertion clk_div4]), 575.0)}]
  puts [format "balance round %d: lanes %.1f, core_clk %.1f, clk_div2 %.1f, clk_div4 %.1f ps, target %.1f ps" $round \
    [lane_registers] [mean_insertion core_clk] [mean_insertion clk_div2] [mean_insertion clk_div4] $target]
  set core_arrival [mean_insertion core_clk]
  set div2_arrival [mean_insertion clk_div2]
  set lanes_arrival [lane_registers]
  global_route -start_incremental
  set_chain $core_root core_clk_delay $core_arrival $target
  # the top's clk_div2 registers came out 70 ps earlier in extraction than on the global route's wires (fourth
  # pass: 578.4 ps here, 497.8 to 509.1 ps in flat timing), which left clk_div2 spread over 100.9 ps through the
  # hierarchy against the lanes' latest at 598.6 ps; its head therefore aims one buffer above the target
  set_chain $div2_head clk_div2_delay $div2_arrival [expr {$target + 25.0}]
  set_chain $lanes_root core_clk_lane_delay $lanes_arrival $target
  detailed_placement
  global_route -end_incremental -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt
  estimate_parasitics -global_routing
  report_clock_tree slow
}

# late clk_div4 leaves on the global route's wires, where the sixth pass's spread grew from 69.3 to 87.8 ps
# (flow/ilkn_tx/skew.tcl); the limit leaves room for the growth to extraction, 2.1 ps in the fifth pass
trim_late_leaves clk_div4 72.0 {global_route -start_incremental} \
  {global_route -end_incremental; estimate_parasitics -global_routing}
report_clock_tree slow

# repair on the routed estimate
# the long scan input wires to the lanes missed setup by up to 47 ps on the global route's wires, and the
# routed top missed hold at SS by up to 35 ps where only the placement estimate had been repaired, so setup
# and hold are repaired once more and the moved cells are routed again
# the repair runs first and an incremental block then legalises and routes the changes, as in the first
# routed top. Should the estimate still be inconsistent (EST-0104), the repair falls back to the placement
# estimate, and the log says so.
# design rules were repaired only on the placement estimate before, and the routed top had 99 pins over the
# slew limit at SS, so they are repaired here too, with the scan enable's case analysis lifted as in the tree stage.
# The fourth pass still had 65 pins over the limit in its sign-off run, most at 0.33 to 0.35 ns on the framer's
# wide nets, which this estimate had put under 0.256 ns. A 40% margin was tried in the fifth pass: it repaired 962
# nets with 1,467 buffers, against 128 and 178 at 20%, and left clk_div2 18.1 ps short of setup and the client
# outputs 47.5 ps short of hold at SS on this stage's own wires, so the margin stays at 20%.
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
if {[catch {
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 15 -skip_buffer_removal
  repair_timing -hold -hold_margin 10
} message]} {
  puts "repair on the global route's wires failed ($message); repairing on the placement estimate"
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 15 -skip_buffer_removal
  repair_timing -hold -hold_margin 10
}
# the repair's changes are legalised and the whole design is routed again. In the seventh pass the repair had
# taken out two buffers, and the incremental block that legalised its changes here stopped the router with a
# segmentation fault in its callback for moved cells (grt::GlobalRouter::addDirtyNet).
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt

# setup once more on the fresh wires; the seventh pass's fresh route left the control input s_axil_arvalid
# 21.5 ps and the lane 3 scan output 24.3 ps short of setup at SS, where the repair's own wires had met them. A
# round by sizing alone at a 15 ps margin then left the scan output 34.1 ps short after the next fresh route: that
# path is 425 um of wire from the lane 3 scan pins to the scan ports in the north-west corner, and moves by tens
# of picoseconds between two global routes. This round buffers too, at a margin that covers that spread, and the
# changed cells are legalised and routed once more.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -skip_buffer_removal -skip_gate_cloning
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file build/ilkn_tx/logs/6_route_congestion.rpt
global_connect

write_db build/ilkn_tx/6_1_global_route.odb
write_guides build/ilkn_tx/6_route.guide
report_cut_demand build/ilkn_tx/6_route.guide

estimate_parasitics -global_routing
report_cells
report_clock_tree slow
report_clock_slack slow

gui::show "source flow/ilkn_tx/images.tcl" false

# timing judged at global route
set worst_slack inf
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
  set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
}
if {$worst_slack < -20.0} {
  report_checks -path_delay max -format full_clock_expanded
  error [format "setup at global route is %.1f ps, too far from closure for detailed routing" $worst_slack]
}
