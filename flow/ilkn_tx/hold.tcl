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
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# the divider buffers that the generated clocks start on stay held, as in the clock tree stage
set_dont_touch [get_cells -hierarchical *_buf/u_cell]

estimate_parasitics -placement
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
  set chain 0
  lassign [shift_means] rank others
  puts [format "shift mode: rank registers at %.1f ps, the others at %.1f ps" $rank $others]
  while {$rank < $others - 10.0 && $chain < 40} {
    set net [get_nets -of_objects $pin]
    insert_buffer -net $net -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name pass_scan_delay -net_name pass_scan_delay_net
    incr chain
    estimate_parasitics -placement
    lassign [shift_means] rank others
  }
  puts [format "shift mode: %d delay buffers, rank registers at %.1f ps, the others at %.1f ps" $chain $rank $others]
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_clock_tree $::env(HOLD_CORNER)
}

# hold repair
# the margin covers the extracted wires, as in the lane; the SRAM inputs need about 50 ps of hold at every corner
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect

write_db $::env(HOLD_OUTPUT)

estimate_parasitics -placement
report_cells
report_clock_tree $::env(HOLD_CORNER)
report_clock_slack $::env(HOLD_CORNER)
report_checks -path_delay min -group_path_count 3 -format end
