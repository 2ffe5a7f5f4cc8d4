# setup ECO on the routed database at SS, with extracted parasitics, first of two sessions
# a cell on a failing path is swapped for its LVT twin, whose layout differs only in the threshold implant,
# so the routing stays as it is and no net is rerouted. This session only decides the swaps and writes them to
# a list: extraction drops the detailed router's patches from the wires in memory, and the fourth pass, whose
# ECO stage wrote its database after extracting, lost every patch (tens of thousands of routing and DRC markers
# in its sign-off run). The second session (eco_apply.tcl) applies the list to the routed database as it was read.
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/ilkn_tx/6_eco.spef
# parasitics before the constraints and again after them, as in sign-off's sessions, so that the port budgets'
# reference register is chosen on the extracted wires
read_spef build/ilkn_tx/6_eco.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_eco.spef

# margin
# the second pass's sign-off run found 16 ps less setup slack than its finishing stage (-1.0 against +15.3 ps)
set margin 25
set rounds 30

proc worst_path {} {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

set swapped 0
set swaps {}
for {set round 1} {$round <= $rounds} {incr round} {
  set path [worst_path]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    break
  }
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst [lindex $twin 0]
    puts "round $round: [get_full_name $inst] $master -> ${base}_ASAP7_75t_L"
    lappend swaps [list [get_full_name $inst] ${base}_ASAP7_75t_L]
    incr swapped
    incr changed
  }
  puts [format "round %d: slack %.1f ps to [get_full_name [get_property $path endpoint]], %d cells swapped" \
    $round $slack $changed]
  if {$changed == 0} {
    puts "no RVT cell left on the worst path"
    break
  }
}
set path [worst_path]
puts [format "eco: %d cells swapped, worst setup slack %.1f ps at SS" $swapped [get_property $path slack]]
report_checks -path_delay max -fields {slew cap} -digits 1

set list [open build/ilkn_tx/6_eco.swaps w]
puts $list "# LVT swaps of the setup ECO (flow/ilkn_tx/eco.tcl): instance and new master, one a line"
foreach swap $swaps {
  puts $list $swap
}
close $list
