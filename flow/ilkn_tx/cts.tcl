# one corner a session, as in the lane, so that the divided clocks keep their own corner's arrival
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl
source flow/ilkn_tx/report.tcl
source flow/ilkn_tx/skew.tcl

read_db build/ilkn_tx/4_place.odb
read_sdc constraints/ilkn_tx.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# only the divider buffers that the generated clocks start on are held, since the tree builder reconnects the gates
set_dont_touch [get_cells -hierarchical *_buf/u_cell]

set block [ord::get_db_block]

# buffers left on the clock nets
# placement repairs the nets behind the root multiplexers like any other net, so their buffers go before the tree
set strays {}
set nets {core_root clk_div2 clk_div4 pass_root}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend strays [get_full_name $cell]
        lappend next [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      }
    }
  }
  set nets $next
}
puts "buffers removed from clock nets: [llength $strays]"
if {[llength $strays]} {
  remove_buffers {*}$strays
}

# root
# the trunk runs from the core_clk port north through the channel between the middle lanes, and the root
# multiplexer, the divider and the bypass multiplexers sit where it enters the strip
set micron [$block getDbUnitsPerMicron]
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ilkn_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set root_y [expr {$lane_top / double($micron) + 2.0}]
foreach inst [$block getInsts] {
  if {[string match u_clocking/u_core_root_mux/* [$inst getName]] || [string match u_clocking/u_divider/* [$inst getName]]
      || [string match u_clocking/u_div?_mux/* [$inst getName]]} {
    place_inst -name [$inst getName] -location [list $root_x $root_y] -status PLACED
  }
}

# the pass-through root sits at the middle of the rank column
set rank [[$block findRegion pass_rank] getBoundaries]
set rank_box [lindex $rank 0]
set rank_x [expr {([$rank_box xMin] + [$rank_box xMax]) / 2.0 / $micron}]
set rank_y [expr {([$rank_box yMin] + [$rank_box yMax]) / 2.0 / $micron}]
foreach inst [$block getInsts] {
  if {[string match u_clocking/u_pass_root_mux/* [$inst getName]]} {
    place_inst -name [$inst getName] -location [list $rank_x $rank_y] -status PLACED
  }
}

# forwarded clock gates
# each gate and the buffer of its port stand beside the port, since the client and the AXI master capture on
# the forwarded edges. Placed by their enables near the reset sequencer, the fifth pass's cl_clk gate (an ICGx1)
# drove 120 um of wire to its port's buffer, whose input then slewed 441 ps at SS.
set core_box [$block getCoreArea]
foreach {gate port} {u_clocking/u_cl_gate/u_cell cl_clk u_clocking/u_axi_gate/u_cell s_axil_aclk} {
  set bterm [$block findBTerm $port]
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + 2 * $micron), [$core_box xMax] - 4 * $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + 2 * $micron), [$core_box yMax] - 2 * $micron)}]
  place_inst -name [$port_buffer getName] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] -status PLACED
  place_inst -name $gate -location [list [expr {$x / double($micron) - 1.0}] [expr {$y / double($micron) - 1.0}]] -status PLACED
}
detailed_placement
check_placement

# trunk
# a strong buffer at the port drives the trunk wire up the channel, since the port's own driver is weak
set port_y [expr {[$port_box yMax] / double($micron)}]
insert_buffer -net core_clk -load_pins [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] \
  -buffer_cell BUFx12f_ASAP7_75t_L -location [list $root_x [expr {$port_y + 2.0}]] \
  -buffer_name core_clk_trunk -net_name core_clk_strip

# the pass_clk port likewise gets a strong buffer beside it. Without one, the chip's driver saw the 200 um wire to
# the root multiplexer at the rank (4.5 kohm, 39 fF), which a timing model's pin capacitance cannot stand for.
set pass_box [[$block findBTerm pass_clk] getBBox]
set pass_x [expr {max(([$pass_box xMin] + [$pass_box xMax]) / 2, [$core_box xMin] + 2 * $micron) / double($micron)}]
set pass_y [expr {([$pass_box yMin] + [$pass_box yMax]) / 2.0 / $micron}]
insert_buffer -net pass_clk -load_pins [get_pins -of_objects [get_nets pass_clk] -filter "direction == input"] \
  -buffer_cell BUFx12f_ASAP7_75t_L -location [list $pass_x $pass_y] \
  -buffer_name pass_clk_trunk -net_name pass_clk_strip

# output port buffers
# the timing models leave out the wire from an output's last driver to its port, which was 225 um (315 ps of
# slew at SS) at the end of scan chain 16 and 68 to 110 um at four pass_out ports. Each output whose driver
# stands more than 30 um from its port therefore gets a buffer beside the port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getName] in {cl_clk s_axil_aclk}} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + 2 * $micron), [$core_box xMax] - 4 * $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + 2 * $micron), [$core_box yMax] - 2 * $micron)}]
  set driver_box [$driver getBBox]
  if {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y) < 30 * $micron} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_port_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  place_inst -name [$buffer getName] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -status PLACED
  incr port_buffers
}
puts "output port buffers: $port_buffers"

# SRAM clocks
# the SRAMs come off the divided tree before it is built and go back on its leaves afterwards, since the
# tree builder would give them a macro tree of their own, clocked well ahead of the registers
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# core_clk branches
# the divider's two clock flops take the root through a buffer of its own, the four lane clock pins share one
# H-tree, and the top's own registers hang below a root buffer that is delayed after the tree until they match
# the lanes' registers. The divider's phase count goes to the lanes and the top's divided registers, so its
# flops hang on the balanced tree with the other registers rather than on the divider's early branch.
set divider_loads {}
set lane_loads {}
set core_loads {}
foreach pin [get_pins -of_objects [get_nets core_root] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[string match u_clocking/u_divider/div* $name]} {
    lappend divider_loads $pin
  } elseif {[string match u_lane*/core_clk $name]} {
    lappend lane_loads $pin
  } elseif {[get_property $pin is_register_clock]} {
    lappend core_loads $pin
  }
}
set divider_buffer [get_full_name [insert_buffer -net core_root -load_pins $divider_loads \
  -buffer_cell BUFx4f_ASAP7_75t_L -location [list $root_x $root_y] -buffer_name core_clk_divider \
  -net_name core_clk_divided]]
set lanes_buffer [get_full_name [insert_buffer -net core_root -load_pins $lane_loads \
  -buffer_cell BUFx16f_ASAP7_75t_L -location [list $root_x [expr {$root_y + 1.0}]] \
  -buffer_name core_clk_lanes -net_name core_clk_lane_pins]]
set lanes_net [get_full_name [get_nets -of_objects [get_pins $lanes_buffer/Y]]]

# lane H-tree
# the lanes are symmetric about the root, so an H of two strong buffers, one between each pair of lanes,
# reaches all four clock pins at the same time with fewer stages than the tree builder would use
set lane_pins {}
foreach pin $lane_loads {
  lappend lane_pins [list [[[$block findITerm [get_full_name $pin]] getBBox] xMin] $pin]
}
set lane_pins [lmap entry [lsort -integer -index 0 $lane_pins] {lindex $entry 1}]
foreach side {west east} pair [list [lrange $lane_pins 0 1] [lrange $lane_pins 2 3]] {
  set x 0.0
  foreach pin $pair {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $micron}]
    set pin_y [expr {[$box yMax] / double($micron)}]
  }
  insert_buffer -net $lanes_net -load_pins $pair -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $x [expr {$pin_y + 2.0}]] -buffer_name core_clk_lanes_$side -net_name core_clk_lanes_${side}_pins
}
set root [get_full_name [insert_buffer -net core_root -load_pins $core_loads -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list $root_x [expr {$root_y + 2.0}]] -buffer_name core_clk_root -net_name core_clk_leaves]]
set leaves [get_full_name [get_nets -of_objects [get_pins $root/Y]]]

# divider outputs
# synthesis shares a divider flop with the phase count that goes to the lanes, so those loads move behind
# a buffer of their own and the flop drives only its clock buffer
foreach clock {div2 div4} {
  set clock_input [get_pins u_clocking/u_divider/u_${clock}_buf/u_cell/A]
  set clock_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_input] -filter "direction == output"]]
  set clock_master [get_lib_cells -of_objects $clock_cell]
  if {![get_property $clock_master is_inverter] && ![get_property $clock_master is_buffer]} {
    continue
  }
  set flop_net [get_nets -of_objects [get_pins -of_objects $clock_cell -filter "direction == input"]]
  set others {}
  foreach pin [get_pins -of_objects $flop_net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $clock_cell]} {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    insert_buffer -net [get_full_name $flop_net] -load_pins $others -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list $root_x $root_y] -buffer_name ${clock}_phase -net_name ${clock}_phase_net
  }
}

# clock tree
clock_tree_synthesis -clk_nets [list $leaves clk_div2 clk_div4 pass_root] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40 -balance_levels
set_propagated_clock [all_clocks]

# root cells back at the root
# the tree builder moves the driver of each net it is given toward that net's sinks, which takes the bypass
# multiplexers and the branch buffers away from the divider, so they go back beside it
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clocking/u_div?_mux/* $name] || $name in [list $root $lanes_buffer $divider_buffer]} {
    place_inst -name $name -location [list $root_x $root_y] -status PLACED
  }
}
detailed_placement
estimate_parasitics -placement

# core_clk leaf clusters
# the top's 116 core_clk registers are too few for the tree builder's sink clustering, so its third level drove
# them straight, and the lane port registers along each lane's north edge hung on wires of 80 to 95 um with a
# clock slew of up to 158 ps at TT. Every sink of that tree is therefore regrouped behind a buffer of its own
# cluster, at most 20 um wide, so that each register keeps the same number of stages.
set clusters 0
foreach net [get_nets -quiet clknet_*core_clk_leaves*] {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend sinks [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] $pin]
    }
  }
  set group {}
  foreach sink [concat [lsort -real -index 0 $sinks] [list {}]] {
    if {[llength $group] && ([llength $sink] == 0 || [lindex $sink 0] - [lindex $group 0 0] > 20.0
        || abs([lindex $sink 1] - [lindex $group 0 1]) > 20.0 || [llength $group] >= 8)} {
      set x [expr {([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]]) / [llength $group]}]
      insert_buffer -net $net -load_pins [lmap entry $group {lindex $entry 2}] -buffer_cell BUFx4f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name core_clk_cluster -net_name core_clk_cluster_net
      incr clusters
      set group {}
    }
    if {[llength $sink]} {
      lappend group $sink
    }
  }
}
if {$clusters == 0} {
  error "found no core_clk leaf net to cluster"
}
puts "core_clk leaf clusters: $clusters"
detailed_placement
estimate_parasitics -placement

# SRAM clocks on the nearest leaf of their divided tree
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach name $nets {
      set buffered 0
      foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          lappend next [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } elseif {[get_property $pin is_register_clock]} {
          set buffered 1
        }
      }
      if {$buffered} {
        lappend leaves $name
      }
    }
    set nets $next
  }
  return $leaves
}

# each SRAM's clock pins take a buffer of their own beside them, driven from the input net of the leaf buffer
# nearest them, so that they keep the registers' number of stages. Hung straight on a leaf, two SRAMs' four clock
# pins had taken that leaf's registers to 134 ps of clock slew at TT.
set sram_parents [dict create]
foreach {iterm net} $sram_clocks {
  set key [list [[$iterm getInst] getName] $net]
  if {![dict exists $sram_parents $key]} {
    set pin_x [[$iterm getBBox] xMin]
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set nearest {}
    set distance inf
    foreach leaf [leaf_nets $net] {
      set driver [[[$block findNet $leaf] getFirstOutput] getBBox]
      set gap [expr {abs([$driver xMin] - $pin_x) + abs([$driver yMin] - $pin_y)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest $leaf
      }
    }
    set leaf_buffer [[[$block findNet $nearest] getFirstOutput] getInst]
    dict set sram_parents $key [list [[[$leaf_buffer findITerm A] getNet] getName] $pin_x $pin_y]
  }
  $iterm connect [$block findNet [lindex [dict get $sram_parents $key] 0]]
}
estimate_parasitics -placement

set sram_buffers 0
set sram_buffer_names {}
dict for {key place} $sram_parents {
  lassign $place parent pin_x pin_y
  set inst [$block findInst [lindex $key 0]]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $parent] -filter "direction == input"] {
    if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] eq $inst} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    error "found no clock pin of [lindex $key 0] on $parent"
  }
  lappend sram_buffer_names [get_full_name [insert_buffer -net $parent -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]] \
    -buffer_name sram_clock -net_name sram_clock_net]]
  incr sram_buffers
}
puts "SRAM clock buffers: $sram_buffers"
detailed_placement
estimate_parasitics -placement

# SRAM clocks ahead of the registers
# every SRAM input needs about 50 ps of hold, and the fifth pass clocked the SRAMs up to 48 ps after the mean of
# the clk_div4 registers at FF, SRAMs 4 and 5 latest: the 2,083 hold buffers on SRAM inputs were the largest group
# of its functional hold repair, and those two SRAMs set the domain's 88.5 ps skew. Each SRAM buffer therefore
# climbs its branch a buffer stage at a time toward 15 ps ahead of that mean, but no further than 70 ps before the
# latest register, so that the domain keeps its 80 ps skew target.
set div4_registers {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "clk_div4"
      && [get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
    lappend div4_registers [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
set div4_registers [lsort -real -index 0 $div4_registers]
set div4_mean [expr {[tcl::mathop::+ {*}[lmap entry $div4_registers {lindex $entry 0}]] / [llength $div4_registers]}]
set div4_latest [lindex $div4_registers end 0]
puts "clk_div4 latest registers: [lrange $div4_registers end-4 end]"
foreach name $sram_buffer_names {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set step 0
  while {$step < 4} {
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$arrival <= $div4_mean - 15.0 || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set lower [[$inst findITerm A] getNet]
    set upper [[[$driver getInst] findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $upper
    estimate_parasitics -placement
    if {[get_property [get_pins $name/Y] arrival_max_rise] < $div4_latest - 70.0} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $lower
      estimate_parasitics -placement
      break
    }
    incr step
  }
  puts [format "%s: %d stages up, %.1f ps against the registers' mean of %.1f ps and latest of %.1f ps" $name $step \
    [get_property [get_pins $name/Y] arrival_max_rise] $div4_mean $div4_latest]
}
report_clock_tree slow

# the latest clk_div4 leaves climb a stage while that narrows the domain's spread (flow/ilkn_tx/skew.tcl). The
# limit leaves room for the growth to the global route's wires, 18.5 ps in the sixth pass.
trim_late_leaves clk_div4 60.0 {} {estimate_parasitics -placement}
report_clock_tree slow

# divided roots
# the bypass multiplexer drives one strong buffer beside it, which carries the tree and the forwarded-clock gate
foreach clock {clk_div2 clk_div4} {
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set head($clock) [get_full_name [insert_buffer -net $clock -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list $root_x $root_y] -buffer_name ${clock}_head -net_name ${clock}_tree]]
}
estimate_parasitics -placement
report_clock_tree slow

# balance
# the lanes' registers sit a lane insertion behind their clock pins, which the lane's timing view gives.
# The later of those and the top's divided registers sets the time that every other branch is delayed to.
set view [open build/ilkn_lane/views/ilkn_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion]
    || $lane_insertion == 0.0} {
  error "the lane's slow view gives no insertion from its clock pin"
}
# the view's figure carries no derate, so it takes the constraints' late derate of 5% here
proc lane_registers {} {
  global lane_loads lane_insertion
  set total 0.0
  foreach pin $lane_loads {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $lane_loads] + 1.05 * $lane_insertion}]
}
# the lanes' latest registers must stay within the 595 ps that the specification allows from the core_clk
# port, which caps the time about 15 ps below it
set target [expr {min(max([lane_registers], [mean_insertion clk_div2], [mean_insertion clk_div4]), 580.0)}]
puts [format "lane insertion %.1f ps, lane registers at %.1f ps, balanced to %.1f ps" $lane_insertion [lane_registers] $target]

# delay chains
# buffers go in one at a time ahead of a branch's first buffer, the same way as in the lane
proc add_delay {chain location} {
  upvar $chain delays
  set head [dict get $location root]
  lappend delays [get_full_name [insert_buffer -net [get_nets -of_objects [get_pins $head/A]] \
    -load_pins [get_pins $head/A] -buffer_cell BUFx2_ASAP7_75t_L -location [dict get $location xy] \
    -buffer_name [dict get $location name] -net_name [dict get $location name]_net]]
  estimate_parasitics -placement
}

set lane_chain {}
set location [dict create root $lanes_buffer xy [list $root_x [expr {$root_y + 1.0}]] name core_clk_lane_delay]
while {[lane_registers] < $target - 10.0 && [llength $lane_chain] < 30} {
  add_delay lane_chain $location
}

foreach clock {clk_div2 clk_div4} {
  set chain {}
  set location [dict create root $head($clock) xy [list $root_x $root_y] name ${clock}_delay]
  while {[mean_insertion $clock] < $target - 10.0 && [llength $chain] < 30} {
    add_delay chain $location
  }
  puts "$clock delay buffers: [llength $chain]"
}

# the top's core_clk chain first reaches the divider's output, where the bypass multiplexers take core_clk
# for shift mode so that the divided trees stay level with core_clk there, and then grows to the target
set core_chain {}
set location [dict create root $root xy [list $root_x [expr {$root_y + 2.0}]] name core_clk_delay]
set divider_arrival [get_property [get_pins u_clocking/u_divider/u_div2_buf/u_cell/Y] arrival_max_rise]
add_delay core_chain $location
while {[get_property [get_pins [lindex $core_chain end]/Y] arrival_max_rise] < $divider_arrival
    && [llength $core_chain] < 20} {
  add_delay core_chain $location
}

# scan bypass tap
# the multiplexers' gates are found in the database, since their module's name is no instance to the timer
set tap_net [[[$block findInst [lindex $core_chain end]] findITerm Y] getNet]
set tapped 0
foreach inst [$block getInsts] {
  if {![string match u_clocking/u_div?_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "core_root"} {
      $iterm disconnect
      $iterm connect $tap_net
      incr tapped
    }
  }
}
if {$tapped != 2} {
  error "the scan bypass tap reached $tapped multiplexer inputs, not 2"
}
estimate_parasitics -placement

while {[mean_insertion core_clk] < $target - 10.0 && [llength $core_chain] < 40} {
  add_delay core_chain $location
}
puts "delay buffers: lanes [llength $lane_chain], core_clk [llength $core_chain]"
puts [format "lane registers at %.1f ps" [lane_registers]]
report_clock_tree slow

# forwarded clock latency
# the client and control inputs count from the forwarded clock as it leaves its port, which reaches no register.
# With each gate beside its port, cl_clk left earlier than through the fifth pass's slow wire, and the tree stage's
# hold repair then put 5,724 buffers on 820 client inputs at SS. Held at the mean of all clk_div4 registers, the
# sixth pass's port still came ahead of the ingress registers that capture those inputs, which are among the
# domain's latest, and the functional hold stage put 3,822 buffers on 804 client inputs at FF. Each gate's clock
# input therefore takes a delay chain until its port's early arrival, which the inputs' hold checks count from, is
# no earlier than the late arrival of the latest register that captures one of its input ports (at FF in the sixth
# pass the client inputs counted from 295.5 ps and the ingress registers took their clock at 382.4 ps, behind a
# leaf of 58.8 ps). The margin that this leaves over the clock reconvergence credit covers the inputs' hold time
# and uncertainty. The outputs' hold grows by as much, on a few dozen ports. The inputs' setup has the room: the
# neighbour's share is half the period, and the clk_div4 domain's worst setup slack was +182.1 ps at the sixth
# pass's global route.
proc capture_latest {ports} {
  set latest ""
  # the ends are taken first, since reading an arrival frees the paths of the search
  set ends {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach pin $ends {
    foreach clock_pin [register_clock_pin $pin] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {abs($arrival) < 1e6 && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  if {$latest eq ""} {
    error "found no register that captures [llength $ports] input ports"
  }
  return $latest
}
foreach {gate port clock inputs} {u_clocking/u_cl_gate/u_cell cl_clk clk_div4 cl_* u_clocking/u_axi_gate/u_cell s_axil_aclk
    clk_div2 s_axil_*} {
  set clock_pin [get_pins $gate/CLK]
  set box [[sta::sta_to_db_pin $clock_pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set chain 0
  if {abs([get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]) > 1e6} {
    error "$port has no clock arrival"
  }
  set target [capture_latest [get_ports -filter "direction == input" $inputs]]
  while {[get_property [sta::get_port_pin [get_ports $port]] arrival_min_rise] < $target && $chain < 30} {
    set_dont_touch [insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name ${clock}_forward_delay -net_name ${clock}_forward_delay_net]
    estimate_parasitics -placement
    incr chain
  }
  puts [format "%s: %d delay buffers, port at %.1f ps early and %.1f ps late, latest capture register %.1f ps" $port \
    $chain [get_property [sta::get_port_pin [get_ports $port]] arrival_min_rise] \
    [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise] $target]
}
detailed_placement
estimate_parasitics -placement

# the branch and delay buffers are plain cells to the repair commands, so they are held from here on. A held
# cell is passed over by global_connect, so their supply pins are connected first.
global_connect
set_dont_touch [get_cells {core_clk_* clk_div2_* clk_div4_*}]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells {core_clk_* clk_div2_* clk_div4_*}] -filter "direction == output"]]
estimate_parasitics -placement

# the earliest and latest registers of each domain, for the record
foreach clock {core_clk clk_div2 clk_div4} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] eq $clock} {
      lappend pins [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  set pins [lsort -real -index 0 $pins]
  puts "$clock earliest: [lrange $pins 0 4]"
  puts "$clock latest: [lrange $pins end-4 end]"
}

# design rules
# as in the lane, the scan enable's case analysis is lifted so that repair_design reaches its tree. The
# estimate judges a net's slew at its driver, so the wires that cross most of the strip, such as the lane
# chains' scan inputs from the north-west corner, are buffered by length.
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -max_wire_length 250

# constraints on the built tree
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at the slow corner
# buffer removal stays off, because it took out the repeaters of the long scan input wires again
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_db build/ilkn_tx/5_1_cts.odb

estimate_parasitics -placement
report_cells
report_clock_tree slow
report_clock_slack slow
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
