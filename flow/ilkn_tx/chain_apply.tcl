# scan chain ECO, routing session: the moves of chain_find.tcl with the larger buffer count of its two corners go
# into the routed database, the new cells alone are legalised, and the nets whose pins changed are routed again,
# with those that the supply ECO (flow/ilkn_tx/rails.py) listed beside its new stacks
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl
source flow/ilkn_tx/chain.tcl

read_db build/ilkn_tx/6_rails.odb
read_spef build/ilkn_tx/6_swap.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_swap.spef
source flow/ilkn_tx/layers.tcl

set counts [dict create]
foreach file [glob build/ilkn_tx/6_chain_*.list] {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line chain leaf count
    if {![dict exists $counts $chain] || [lindex [dict get $counts $chain] 1] < $count} {
      dict set counts $chain [list $leaf $count]
    }
  }
  close $stream
}

global_route -start_incremental

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# the nets whose pins change are those on the scan pins and outputs of each tail's flops
set nets [dict create]
set tails [chain_tails]
if {[lsort [dict keys $tails]] ne [lsort [dict keys $counts]]} {
  error "the chains with root tails ([dict keys $tails]) are not those of the lists ([dict keys $counts])"
}
dict for {chain tail} $tails {
  lassign $tail leaf group
  lassign [dict get $counts $chain] name count
  if {[$leaf getName] ne $name} {
    error "chain $chain: the leaf is [$leaf getName], the lists name $name"
  }
  foreach inst [list $leaf {*}$group] {
    foreach pin {SI QN} {
      set net [[$inst findITerm $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set pin [chain_move_leaf $leaf $group]
  set name "[string map {\\ {}} [$leaf getName]]/SI"
  for {set n 0} {$n < $count} {incr n} {
    set box [$pin getBBox]
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -buffer_cell BUFx2_ASAP7_75t_R -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name chain_hold -net_name chain_hold_net
  }
  puts "chain $chain: [$leaf getName] follows [llength $group] root registers through $count hold buffers"
}

# legalise the new cells alone
set held {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
puts "new cells: [llength $added]"

# the signal nets beside the supply ECO's new stacks
set stream [open build/ilkn_tx/6_rails.nets]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    error "the supply ECO lists net $line, which the database does not have"
  }
  dict set nets $line $net
}
close $stream

global_connect
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file build/ilkn_tx/logs/6_chain_congestion.rpt
puts "nets routed again: [dict size $nets]"

detailed_route -output_drc build/ilkn_tx/logs/6_chain_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file build/ilkn_tx/logs/6_chain_antennas.rpt

write_db build/ilkn_tx/6_chain.odb
