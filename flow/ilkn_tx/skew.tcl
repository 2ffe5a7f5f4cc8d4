# late leaves of a divided tree
# the tree builder balances the branches of a divided tree coarsely. In the sixth pass the clk_div4 registers
# spread over 69.3 ps at the clock tree stage and over 87.8 ps on the global route's wires, against the 80 ps
# target, with the ingress registers of the north band at the late end. The leaf buffer that drives the latest
# sink of a clock therefore climbs one stage: its input moves from its parent's output net to its parent's input
# net. A move stays only if it narrows the spread, and the loop ends at the limit, at a leaf that cannot climb or
# at a move that does not help. The SRAM clock buffers are placed by their own step and do not move here.
# $update runs after each change and must bring the parasitics up to date; $start runs before it.

# clock pins of a clock's sinks as {arrival pin}, sorted, the divider flops left out as in sink_arrivals
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    if {[string match *u_divider/div* [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $sinks]
}

proc sinks_spread {sinks} {
  return [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
}

# the leaf buffer of a sink and the input net of its parent, or an empty list where the leaf may not climb
proc climb_step {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set leaf_driver [[$iterm getNet] getFirstOutput]
  if {$leaf_driver eq "NULL"} {
    return {}
  }
  set leaf [$leaf_driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]] || [string match sram_clock* [$leaf getName]]
      || [$leaf isDoNotTouch]} {
    return {}
  }
  set lower [[$leaf findITerm A] getNet]
  set parent_driver [$lower getFirstOutput]
  if {$parent_driver eq "NULL"} {
    return {}
  }
  set parent [$parent_driver getInst]
  if {![string match BUF* [[$parent getMaster] getName]]} {
    return {}
  }
  # a parent that drives this leaf alone would be left driving nothing
  set loads 0
  foreach term [$lower getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads < 2} {
    return {}
  }
  return [list $leaf $lower [[$parent findITerm A] getNet]]
}

proc trim_late_leaves {clock limit start update} {
  set moves 0
  set sinks [clock_sinks $clock]
  set spread [sinks_spread $sinks]
  puts [format "%s: spread %.1f ps before the late leaves, limit %.1f ps" $clock $spread $limit]
  while {$spread > $limit && $moves < 16} {
    set step [climb_step [lindex $sinks end 1]]
    if {![llength $step]} {
      puts "$clock: the leaf of [lindex $sinks end 1] cannot climb"
      break
    }
    lassign $step leaf lower upper
    eval $start
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
    eval $update
    set moved [clock_sinks $clock]
    if {[sinks_spread $moved] >= $spread - 0.5} {
      puts [format "%s: %s one stage up gives %.1f ps, taken back" $clock [$leaf getName] [sinks_spread $moved]]
      eval $start
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $lower
      eval $update
      break
    }
    incr moves
    puts [format "%s: %s one stage up, latest %s, spread %.1f to %.1f ps" $clock [$leaf getName] \
      [lindex $sinks end 1] $spread [sinks_spread $moved]]
    set sinks $moved
    set spread [sinks_spread $sinks]
  }
  puts [format "%s: %d leaves moved, spread %.1f ps (%.1f to %.1f ps)" $clock $moves $spread \
    [lindex $sinks 0 0] [lindex $sinks end 0]]
  return $moves
}
