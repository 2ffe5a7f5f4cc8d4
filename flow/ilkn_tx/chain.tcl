# scan chain tails, shared by the chain ECO's sessions
# The divider registers are clocked at the root of the core_clk tree, about 430 ps ahead of its leaves at SS. A top
# chain that ends on them drives its scan_out port from the root, and the port skew of core_clk in functional mode
# counts that register (416.1 ps against 47.1 ps, fifth attempt of the reset rebuild). The chain's last leaf
# register moves behind the root group, and the new step from the root group into it takes hold buffers, since
# that register's clock comes about 430 ps after theirs.

# the scan flop or lane whose output reaches a net through buffers alone, or "" for a scan input port
proc chain_driver {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return ""
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || $master eq "ilkn_lane"} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "chain: net [$net getName] is driven by $master, neither a scan flop nor a buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[string map {\\ {}} [$inst getName]]/CLK"] arrival_max_rise]
}

# the tail of each top chain that ends on registers clocked more than 100 ps ahead of the chain's mean, as a dict of
# the chain number and the list {leaf root_group}, the root group in chain order
proc chain_tails {} {
  set block [ord::get_db_block]
  set tails [dict create]
  foreach port [lsort -dictionary [get_ports scan_out*]] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> chain
    set last [chain_driver [[$block findBTerm $name] getNet]]
    if {[[$last getMaster] getName] eq "ilkn_lane"} {
      continue
    }
    set flops [list $last]
    set flop $last
    while {1} {
      set flop [chain_driver [[$flop findITerm SI] getNet]]
      if {$flop eq ""} {
        break
      }
      lappend flops $flop
    }
    set total 0.0
    foreach flop $flops {
      set total [expr {$total + [clock_arrival $flop]}]
    }
    set limit [expr {$total / [llength $flops] - 100.0}]
    set group {}
    foreach flop $flops {
      if {[clock_arrival $flop] >= $limit} {
        break
      }
      set group [linsert $group 0 $flop]
    }
    if {[llength $group]} {
      dict set tails $chain [list $flop $group]
      puts [format "chain %d: %d flops, ends on %d root registers (%s), leaf %s at %.1f ps, mean %.1f ps" $chain \
        [llength $flops] [llength $group] [join [lmap inst $group {$inst getName}] ", "] [$flop getName] \
        [clock_arrival $flop] [expr {$limit + 100.0}]]
    }
  }
  return $tails
}

# leaf -> group -> port becomes group -> leaf -> port; returns the leaf's scan input pin, which is left on the last
# root register's output net for the hold buffers
proc chain_move_leaf {leaf group} {
  set block [ord::get_db_block]
  set first [lindex $group 0]
  set last [lindex $group end]

  # the root group takes the leaf's scan input
  set leaf_si [$leaf findITerm SI]
  set into_leaf [$leaf_si getNet]
  set first_si [$first findITerm SI]
  if {[chain_driver [$first_si getNet]] ne $leaf || [$first_si getNet] ne [[$leaf findITerm QN] getNet]} {
    error "chain: [$first getName] does not take its scan input straight from [$leaf getName]"
  }
  $first_si disconnect
  $first_si connect $into_leaf

  # the port's first element on the last root register's output moves to the leaf's output
  set last_out [[$last findITerm QN] getNet]
  set leaf_out [[$leaf findITerm QN] getNet]
  set moved 0
  foreach port [$last_out getBTerms] {
    $port disconnect
    $port connect $leaf_out
    incr moved
  }
  foreach iterm [$last_out getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [chain_reaches_port $inst]} {
      $iterm disconnect
      $iterm connect $leaf_out
      incr moved
    }
  }
  if {$moved != 1} {
    error "chain: [$last getName] reaches its port through $moved elements"
  }

  # the leaf follows the root group
  $leaf_si disconnect
  $leaf_si connect $last_out
  return $leaf_si
}

proc chain_reaches_port {buffer} {
  set net [[$buffer findITerm Y] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net [[$next findITerm Y] getNet]
  }
}
