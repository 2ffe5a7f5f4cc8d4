# late setup ECO on the routed database, first session: LVT swaps chosen at SS on the extracted wires of the hold
# and slew fix. That fix adds buffers and reroutes their nets, and the fourth attempt's fix stage took 31 ps from an
# AXI write path that the setup ECO had left at +27.5 ps. A swap keeps the cell's layout, so no net is rerouted.
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_fix.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/ilkn_tx/6_swap.spef
read_spef build/ilkn_tx/6_swap.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_swap.spef

# swaps
# every RVT cell on a path under the margin takes its LVT twin, and the paths are timed again until none is
# left under it or no RVT cell is left on them
set margin 15.0
# the lane's views carry their input checks at 0 ps of transition, so a path into a lane pin reads up to 28.5 ps
# better here than in flat timing (scan_in[14] into lane 3, fifth attempt of the reset rebuild), and those paths
# get that much more margin
set lane_margin [expr {$margin + 30.0}]
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == ilkn_lane"] -filter "direction == input"]
# cells go by their database names, which escape the brackets of generated blocks, since the list is read back by
# the database. A search's paths are read before the next search, which frees them.
proc path_cells {paths cells_name} {
  upvar $cells_name cells
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
      }
    }
  }
}

set swaps {}
for {set round 1} {$round <= 10} {incr round} {
  set cells [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin \
    -sort_by_slack]
  set count [llength $paths]
  set worst [expr {$count ? [get_property [lindex $paths 0] slack] : $margin}]
  path_cells $paths cells
  set paths [find_timing_paths -to $lane_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $lane_margin -sort_by_slack]
  set lane_count [llength $paths]
  path_cells $paths cells
  if {!$count && !$lane_count} {
    break
  }
  set changed 0
  dict for {name cell} $cells {
    if {[regexp {^(.*)_ASAP7_75t_R$} [get_property $cell ref_name] -> base]} {
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
      lappend swaps [list $name ${base}_ASAP7_75t_L]
      incr changed
    }
  }
  puts [format "round %d: %d paths under %.1f ps, worst %.1f ps, %d into lane pins under %.1f ps, %d cells swapped" \
    $round $count $margin $worst $lane_count $lane_margin $changed]
  if {$changed == 0} {
    break
  }
}
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "swap: %d cells, worst setup slack %.1f ps at SS" [llength $swaps] [get_property $worst slack]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1

set list [open build/ilkn_tx/6_swap.list w]
puts $list "# LVT swaps of the late setup ECO (flow/ilkn_tx/swap_find.tcl): instance and new master, one a line"
foreach swap $swaps {
  puts $list $swap
}
close $list
