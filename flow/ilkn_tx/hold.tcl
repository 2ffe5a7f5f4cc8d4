# hold repair, one corner and one mode a session: with both corners loaded the divided clocks reach their
# fast-corner registers at the slow corner's time, and the shift constraints hold the multiplexers in the
# other position. The make rules run functional mode at the fast corner, then shift mode at the fast and
# the slow corner, each from the database of the one before.
set corners [list $::env(HOLD_CORNER)]
set mode $::env(HOLD_MODE)
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_lane/report.tcl

read_db $::env(HOLD_INPUT)
set clock_tree_built 1
read_sdc constraints/ilkn_tx.$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# the divider buffers that the generated clocks start on stay held, as in the clock tree stage
set_dont_touch [get_cells -hierarchical *_buf/u_cell]

# after the global route stage the sessions judge the global route's wires, since that stage sets the clock
# delay chains again and moves the mean arrival that the shift port budgets count from
set routed [info exists ::env(HOLD_ROUTED)]
if {$routed} {
  source flow/ilkn_tx/layers.tcl
  global_route -congestion_iterations 30
} else {
  set_wire_rc -clock -layer M5
}
proc estimate {} {
  global routed
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

estimate
report_clock_tree $::env(HOLD_CORNER)
report_clock_slack $::env(HOLD_CORNER)

# pass-through rank in shift mode
# in shift mode the pass-through root multiplexer takes scan_clk straight from its port, so the rank's 1,058
# registers arrived about 210 ps before the others at the fast corner, and the mean arrival that every shift
# port budget counts from fell 75 ps below the client ingress registers. A delay chain on the multiplexer's
# scan_clk input, which carries no clock in functional mode, brings the rank level with the other registers.
proc shift_means {} {
  set rank {}
  set others {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match u_pass_rank/* [get_full_name $pin]]} {
      lappend rank $arrival
    } else {
      lappend others $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$rank] / [llength $rank]}] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

if {[info exists ::env(HOLD_BALANCE)]} {
  set block [ord::get_db_block]
  # the scan_clk input of the pass-through root multiplexer, behind the port's buffer if it has one
  set scan_input {}
  set nets [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $nets] && ![llength $scan_input]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match u_clocking/u_pass_root_mux/* [$inst getName]]} {
          lappend scan_input [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $scan_input] != 1} {
    error "found [llength $scan_input] scan_clk inputs on the pass-through root multiplexer, not 1"
  }
  set pin [get_pins $scan_input]
  set box [[$block findITerm $scan_input] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  # insert_buffer puts the chain's buffers into the multiplexer's module, so they are found by their full names
  proc delay_chain {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *pass_scan_delay* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    return [lsort $names]
  }
  # the chain is set in up to four rounds by as many buffers as the distance to the other registers takes, and
  # loses buffers where the rank is late, as it was at the slow corner once the chain had been set at the fast one.
  # The rank aims 15 ps early, which favours the pass_in hold checks over the pass_out ones. At 5 ps early, the
  # fifth pass's routed sign-off run missed shift-mode hold by 4.9 to 7.8 ps on two pass_in inputs, whose D
  # pins the SDFH's Liberty checks with no condition on SE, so that a functional input is timed in shift mode.
  # A buffer moved the rank by less than its own delay (10.8 ps for 17.2 ps at FF, the multiplexer's input slew
  # improving as well), so after the first round the step is what the last round's buffers did.
  set last_rank {}
  set last_change 0
  for {set round 1} {$round <= 4} {incr round} {
    set chain [delay_chain]
    lassign [shift_means] rank others
    if {$last_change != 0 && ($rank - $last_rank) / $last_change > 2.0} {
      set step [expr {($rank - $last_rank) / $last_change}]
    } elseif {[llength $chain]} {
      set step [expr {[get_property [get_pins [lindex $chain 0]/Y] arrival_max_rise] \
        - [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]}]
    } else {
      set step 18.0
    }
    set change [expr {round(($others - 15.0 - $rank) / $step)}]
    set change [expr {max(min($change, 40), -[llength $chain])}]
    set last_rank $rank
    set last_change $change
    puts [format "shift mode round %d: rank registers at %.1f ps, the others at %.1f ps, %d delay buffers, %+d of %.1f ps" \
      $round $rank $others [llength $chain] $change $step]
    if {$change == 0 || ($change < 0 && ![llength $chain])} {
      break
    }
    if {$routed} {
      global_route -start_incremental
    }
    if {$change < 0} {
      set removed [lrange $chain 0 [expr {min(-$change, [llength $chain]) - 1}]]
      # remove_buffers strips every buffer when none of its names matches, so each name is found first
      if {[llength [get_cells -quiet $removed]] != [llength $removed]} {
        error "the delay chain's buffers $removed were not all found"
      }
      if {[llength $removed]} {
        remove_buffers {*}$removed
      }
    } else {
      for {set n 0} {$n < $change} {incr n} {
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -location $location \
          -buffer_name pass_scan_delay -net_name pass_scan_delay_net
      }
    }
    detailed_placement
    if {$routed} {
      global_route -end_incremental
    }
    global_connect
    estimate
  }
  lassign [shift_means] rank others
  puts [format "shift mode: %d delay buffers, rank registers at %.1f ps, the others at %.1f ps" \
    [llength [delay_chain]] $rank $others]
  report_clock_tree $::env(HOLD_CORNER)
}

# the cl_xoff inputs in shift mode at the fast corner
# the fourth pass's routed sign-off run missed hold by up to 8.1 ps from the cl_xoff inputs into the
# scheduler, where these sessions had left 15 ps on the global route's wires. The inputs count from the register
# nearest the mean arrival, which sign-off picks on extracted wires, while the SDC picked it here as it was read,
# before any estimate (u_control/drops[16], 166 ps after the mean at FF before the rank's chain). For the repair
# only, these inputs arrive 25 ps earlier, from the register nearest the mean on this session's estimate. The
# fifth pass first did so for every client and control input: the control inputs then took chains of up to nine
# hold buffers and missed functional setup by 22.5 ps at the global route stage, so only cl_xoff is treated.
if {$mode eq "shift" && $::env(HOLD_CORNER) eq "fast"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -min -25 [get_ports cl_xoff*]
}

# hold repair
# the margin covers the extracted wires, as in the lane; the SRAM inputs need about 50 ps of hold at every corner
if {$routed} {
  if {[catch {repair_timing -hold -hold_margin 15} message]} {
    puts "repair on the global route's wires failed ($message); repairing on the placement estimate"
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 15
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
} else {
  repair_timing -hold -hold_margin 15
  detailed_placement
}
check_placement
global_connect

write_db $::env(HOLD_OUTPUT)

estimate
report_cells
report_clock_tree $::env(HOLD_CORNER)
report_clock_slack $::env(HOLD_CORNER)
report_checks -path_delay min -group_path_count 3 -format end
