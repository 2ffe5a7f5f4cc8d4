# scan chain ECO, first sessions: one corner a session moves each chain's leaf behind its root group in memory and
# counts the hold buffers that the new step needs there. The new nets have no wires yet, which leaves the count
# on the safe side. Nothing here writes a database.
set corner $::env(CHAIN_CORNER)
set corners [list $corner]
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_tx/chain.tcl

read_db build/ilkn_tx/6_rails.odb
read_spef build/ilkn_tx/6_swap.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_swap.spef

set margin 25.0
set list [open $::env(CHAIN_LIST) w]
puts $list "# hold buffers of the scan chain ECO at $corner (flow/ilkn_tx/chain_find.tcl): chain, leaf and count"
dict for {chain tail} [chain_tails] {
  lassign $tail leaf group
  set pin [chain_move_leaf $leaf $group]
  set name "[string map {\\ {}} [$leaf getName]]/SI"
  set count 0
  while {1} {
    set slack [get_property [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0] slack]
    puts [format "chain %d: %d buffers, hold %.1f ps at %s" $chain $count $slack $name]
    if {$slack >= $margin} {
      break
    }
    if {$count == 40} {
      error "chain $chain: 40 buffers leave $name at [format %.1f $slack] ps of hold"
    }
    set box [$pin getBBox]
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -buffer_cell BUFx2_ASAP7_75t_R -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name chain_hold -net_name chain_hold_net
    incr count
  }
  puts $list [list $chain [$leaf getName] $count]
}
close $list
