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

# distant clock pins
# the tree builder left two striper registers 52 um from their leaf buffer, at the end of a thin leaf wire, with
# another leaf of the same tree 6 um away. Their clock slew then took a clock buffer in the fix stage, whose delay
# made them the latest clk_div4 sinks and spread the domain over 80.1 ps. A register clock pin more than 30 um from
# its leaf buffer therefore moves to the nearest leaf net of the same tree within 15 um, which takes at most two
# such pins, and takes that leaf's arrival. A move whose earlier or later clock would leave the register's own
# setup paths under the margin is left out. eco_apply.tcl makes the moves, so the fix stage lists the moved
# registers' hold.
proc term_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc worst_setup {args} {
  set path [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
}

# leaf nets by tree
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    set output [$inst findITerm Y]
    dict lappend leaves $tree [list [$output getNet] {*}[term_point $output]]
  }
}

set far [ord::microns_to_dbu 30.0]
set near [ord::microns_to_dbu 15.0]
set moves {}
set added [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] -> tree]} {
    continue
  }
  lassign [term_point $iterm] x y
  lassign [term_point $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} {
    continue
  }
  set target ""
  set best $near
  foreach leaf [dict get $leaves $tree] {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    set taken [expr {[dict exists $added [$leaf_net getName]] ? [dict get $added [$leaf_net getName]] : 0}]
    if {$leaf_net ne $net && $distance < $best && $taken < 2} {
      set target $leaf_net
      set best $distance
    }
  }
  set name [get_full_name $pin]
  set away [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {$target eq ""} {
    puts [format "clock pin %s: %.1f um from its leaf, no leaf of %s within 15 um with room" $name $away $tree]
    continue
  }

  # the new arrival is that of the target leaf's latest register
  set arrival -1e9
  foreach sink [get_pins -of_objects [get_nets [$target getName]] -filter "is_register_clock == 1"] {
    set arrival [expr {max($arrival, [get_property $sink arrival_max_rise])}]
  }
  if {$arrival < -1e8} {
    puts "clock pin $name: leaf net [$target getName] has no register"
    continue
  }
  set shift [expr {$arrival - [get_property $pin arrival_max_rise]}]
  set cell [get_cells -of_objects $pin]
  set inputs [lmap data [get_pins -of_objects $cell -filter "direction == input"] {
    expr {$data eq $pin ? [continue] : $data}
  }]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set capture [expr {[worst_setup -to $inputs] + min($shift, 0.0)}]
  set launch [expr {[worst_setup -from $outputs] - max($shift, 0.0)}]
  if {min($capture, $launch) < $margin} {
    puts [format "clock pin %s: %.1f um from its leaf, a move to %s (%+.1f ps) leaves %.1f ps of setup" $name $away \
      [$target getName] $shift [expr {min($capture, $launch)}]]
    continue
  }
  puts [format "clock pin %s: %.1f um from its leaf, moves to %s %.1f um away, arrival %+.1f ps" $name $away \
    [$target getName] [ord::dbu_to_microns $best] $shift]
  lappend moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$target getName]]
  dict incr added [$target getName]
}
set list [open build/ilkn_tx/6_eco.pins w]
puts $list "# register clock pins moved to a nearer leaf net (flow/ilkn_tx/eco.tcl): instance, pin and new net"
foreach move $moves {
  puts $list $move
}
close $list
puts "clock pins moved: [llength $moves]"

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
