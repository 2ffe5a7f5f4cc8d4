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

# divided tree balance
# the clock tree stage balanced clk_div2 and clk_div4 to the lanes' registers on estimated wires. clk_div2's
# trunk from the head buffer at the root to the control registers at the east end reads about 80 ps faster once
# extracted (its mean fell from 585.8 ps at global route to 502.5 ps in the seventh pass, clk_div4's by 33 ps),
# which spread clk_div2 over 108.4 ps through the hierarchy against 100. Delay buffers therefore go ahead of the
# head buffer until the top's clk_div2 registers reach the mean of its clk_div4 registers, which stayed level
# with the lanes. The forwarded s_axil_aclk hangs below the head buffer and moves with them.
source flow/ilkn_lane/report.tcl
set reference [mean_insertion clk_div4]
set head [get_cells clk_div2_head*]
if {[llength $head] != 1} {
  error "expected one clk_div2 head buffer, found [llength $head]"
}
set head_box [[[ord::get_db_block] findInst [get_full_name $head]] getBBox]
set head_xy [list [ord::dbu_to_microns [$head_box xMin]] [ord::dbu_to_microns [$head_box yMin]]]
set balance 0
puts [format "clk_div2 mean %.1f ps, clk_div4 mean %.1f ps" [mean_insertion clk_div2] $reference]
# the head buffer is held since the clock tree stage, and is freed for the insertion alone
unset_dont_touch $head
while {[mean_insertion clk_div2] < $reference - 10.0 && $balance < 8} {
  insert_buffer -net [get_nets -of_objects [get_pins [get_full_name $head]/A]] -load_pins [get_pins [get_full_name $head]/A] \
    -buffer_cell BUFx2_ASAP7_75t_L -location $head_xy -buffer_name clk_div2_balance -net_name clk_div2_balance_net
  incr balance
  puts [format "clk_div2 balance buffers %d: mean %.1f ps" $balance [mean_insertion clk_div2]]
}
set_dont_touch $head
set list [open build/ilkn_tx/6_eco.clock w]
puts $list "# clk_div2 balance buffers ahead of the head buffer (flow/ilkn_tx/eco.tcl)"
puts $list $balance
close $list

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
