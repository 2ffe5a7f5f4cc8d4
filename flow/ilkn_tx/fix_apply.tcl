# hold and slew ECO on the routed database, last session: slew buffers on the nets whose pins are over the
# limit at SS on the extracted wires, hold buffers at the endpoints that the sessions of fix_find.tcl listed,
# then legalisation of the new cells alone and incremental routing. The database is the routed one as read,
# with the detailed router's patches, and its wires are destroyed only on the nets that changed.
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_eco.odb
# parasitics before the constraints and again after them, as in sign-off's sessions
read_spef build/ilkn_tx/6_fix.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_fix.spef
source flow/ilkn_tx/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# slew: the pins over the SDC's limit at SS on the extracted wires, read before any edit. In the seventh pass
# they were 81 pins on 37 nets, all of them long wires: single loads at 120 to 165 um from a BUFx3 into the pass
# rank, and framer nets of 70 to 140 um with 2 to 24 loads. Design repair cannot see them here, since it times
# without the extracted wires (EST-0027, wire load models), so each net gets a buffer of its own, halfway
# between its driver and the centroid of its pins over the limit, driving those pins.
# Pins within 10 ps of the Liberty's 320 ps are listed as well, since this stage's own routing moved a pass-rank
# input from under the limit to 320.1 ps (clock pin move run).
set_max_transition 310 [current_design]
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set slew_loads [dict create]
set listed 0
foreach line [split $report "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
    error "slew report line not understood: $line"
  }
  if {[llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    set pin [get_pins $name]
  }
  # clock nets are the tree's, and a buffer cannot go ahead of the tree's root buffer (RSZ-3017)
  if {[sta::is_clock $pin]} {
    continue
  }
  incr listed
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  # a driver's own pin over the limit is served by the buffer on its loads
  if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet $name]]} {
    if {![dict exists $slew_loads $key]} {
      dict set slew_loads $key {}
    }
    continue
  }
  if {![dict exists $slew_loads $key] || $pin ni [dict get $slew_loads $key]} {
    dict lappend slew_loads $key $pin
  }
}
puts "slew pins over the limit at SS: $listed on [dict size $slew_loads] nets"

# the incremental global route starts from the routed wires, ahead of any edit
global_route -start_incremental

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# hold buffers
# a BUFx2 adds about 10 ps at FF, 13 ps at TT and 20 ps at SS with its short wire, so each endpoint takes as many
# as its worst corner needs to reach the margin, and an endpoint whose setup slack could not carry them is left
set step [dict create slow 20.0 typical 13.0 fast 10.0]
set margin 8.0
set needs [dict create]
foreach file [glob build/ilkn_tx/6_fix_*.list] {
  regexp {6_fix_(\w+)_(\w+)\.list$} $file -> mode corner
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line pin hold setup
    # a shift-mode endpoint's buffers also lengthen its functional paths: the functional setup slack at SS,
    # from this session's extracted wires before any edit, binds as well
    if {[llength [get_ports -quiet $pin]]} {
      set paths [find_timing_paths -to [get_ports $pin] -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
    }
    if {[llength $paths]} {
      set setup [expr {min($setup, [get_property [lindex $paths 0] slack])}]
    }
    set count [expr {int(ceil(($margin - $hold) / [dict get $step $corner]))}]
    set added [expr {$count * [dict get $step slow]}]
    if {$setup < $added + 20.0} {
      puts "left: $pin needs $count buffers for [format %.1f $hold] ps of hold ($mode, $corner), setup slack [format %.1f $setup] ps"
      continue
    }
    if {![dict exists $needs $pin] || [dict get $needs $pin] < $count} {
      dict set needs $pin [expr {min($count, 6)}]
    }
  }
  close $stream
}
proc pin_point {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slew_buffers 0
dict for {key loads} $slew_loads {
  set net [get_nets $key]
  set driver {}
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend driver $pin
    } else {
      lappend sinks $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
      lappend driver $pin
    } else {
      lappend sinks $pin
    }
  }
  if {[llength $driver] != 1} {
    error "slew net $key has [llength $driver] drivers"
  }
  if {![llength $loads]} {
    set loads $sinks
  }
  lassign [pin_point [lindex $driver 0]] x0 y0
  set xs 0
  set ys 0
  foreach pin $loads {
    lassign [pin_point $pin] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set n [llength $loads]
  set x [expr {($x0 + $xs / $n) / 2}]
  set y [expr {($y0 + $ys / $n) / 2}]
  set cell [expr {$n >= 4 ? "BUFx6f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_fix -net_name slew_fix_net
  incr slew_buffers
}
puts "slew buffers: $slew_buffers"

# clock pins near the clock slew limit
# in the seventh pass two striper registers hung 52 um from their leaf buffer, at the end of a thin leaf wire,
# and reached 87 ps at TT against 60. The pins that fix_find.tcl listed get a clock buffer of their own,
# halfway between their leaf buffer and them. Its delay comes on top of their arrival, and those two
# registers were 12 ps earlier than the latest clk_div4 sink at SS.
set stream [open build/ilkn_tx/6_fix_clock_pins.txt]
set clock_loads [dict create]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pin [get_pins [lindex $line 0]]
  dict lappend clock_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
close $stream
set clock_buffers 0
dict for {key loads} $clock_loads {
  set net [get_nets $key]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock net $key has [llength $driver] drivers"
  }
  lassign [pin_point $driver] x0 y0
  set xs 0
  set ys 0
  foreach pin $loads {
    lassign [pin_point $pin] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set n [llength $loads]
  set x [expr {($x0 + $xs / $n) / 2}]
  set y [expr {($y0 + $ys / $n) / 2}]
  insert_buffer -net $net -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_fix -net_name clock_fix_net
  incr clock_buffers
}
puts "clock buffers: $clock_buffers on [dict size $clock_loads] nets"

set inserted 0
# an output port's buffers stand beside the port's present driver, the port buffer at the core's edge
dict for {pin count} $needs {
  for {set n 0} {$n < $count} {incr n} {
    if {[llength [get_ports -quiet $pin]]} {
      set net [[$block findBTerm $pin] getNet]
      set load [sta::get_port_pin [get_ports $pin]]
      set box [[$net getFirstOutput] getBBox]
      set net [get_nets [$net getName]]
    } else {
      set load [get_pins $pin]
      set net [get_nets -of_objects $load]
      set box [[sta::sta_to_db_pin $load] getBBox]
    }
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -net $net -load_pins $load -buffer_cell BUFx2_ASAP7_75t_R \
      -location $location -buffer_name hold_fix -net_name hold_fix_net
    incr inserted
  }
}
puts "hold buffers: $inserted at [dict size $needs] endpoints"

# legalise the changes alone
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
set locations [dict create]
foreach inst $changed {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "changed cells: [llength $changed]"

# nets to route again: those of every new or resized cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
global_connect
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file build/ilkn_tx/logs/6_fix_congestion.rpt
puts "nets routed again: [dict size $nets]"

detailed_route -output_drc build/ilkn_tx/logs/6_fix_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file build/ilkn_tx/logs/6_fix_antennas.rpt

write_db build/ilkn_tx/6_fix.odb
