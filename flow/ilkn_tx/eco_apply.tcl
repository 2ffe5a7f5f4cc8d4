# setup ECO, second session: the swaps, the clk_div2 balance buffers and the clock pin moves that eco.tcl chose
# are applied to the routed database as it was read, with no extraction in this session, so the detailed router's
# patches stay in the wires
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_route.odb
source flow/ilkn_tx/layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set list [open build/ilkn_tx/6_eco.swaps]
set applied 0
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "the swap list names $name -> $master_name, which the routed database does not have"
  }
  if {![$inst swapMaster $master]} {
    error "$name could not take $master_name"
  }
  incr applied
}
close $list
puts "eco: $applied cells swapped in the routed database"

# clk_div2 balance buffers
set list [open build/ilkn_tx/6_eco.clock]
set balance ""
foreach line [split [read $list] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    set balance $line
  }
}
close $list
if {![string is integer -strict $balance]} {
  error "the clock list gives no buffer count"
}

# clock pin moves
set list [open build/ilkn_tx/6_eco.pins]
set moves {}
foreach line [split [read $list] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend moves $line
  }
}
close $list

if {$balance > 0 || [llength $moves] > 0} {
  global_route -start_incremental
  set nets [dict create]

  foreach move $moves {
    lassign $move inst_name term_name net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "the clock pin list names $inst_name and $net_name, which the routed database does not have"
    }
    set iterm [$inst findITerm $term_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set nets [$old getName] $old
    dict set nets $net_name $net
  }
  puts "clock pins moved: [llength $moves]"

  set head [get_cells clk_div2_head*]
  set head_inst [$block findInst [get_full_name $head]]
  set head_box [$head_inst getBBox]
  set head_xy [list [ord::dbu_to_microns [$head_box xMin]] [ord::dbu_to_microns [$head_box yMin]]]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  unset_dont_touch $head
  for {set n 0} {$n < $balance} {incr n} {
    insert_buffer -net [get_nets -of_objects [get_pins [get_full_name $head]/A]] \
      -load_pins [get_pins [get_full_name $head]/A] -buffer_cell BUFx2_ASAP7_75t_L -location $head_xy \
      -buffer_name clk_div2_balance -net_name clk_div2_balance_net
  }
  set_dont_touch $head

  # legalise the new buffers alone
  set added {}
  set held {}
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
  if {[llength $added] != $balance} {
    error "[llength $added] new cells for $balance balance buffers"
  }
  if {$balance > 0} {
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # route the changed nets again
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # held only once they have their supplies, since global_connect skips a held cell
  global_connect
  foreach inst $added {
    $inst setDoNotTouch 1
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file build/ilkn_tx/logs/6_eco_congestion.rpt
  puts "clk_div2 balance buffers: $balance, nets routed again: [dict size $nets]"
  detailed_route -output_drc build/ilkn_tx/logs/6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

write_db build/ilkn_tx/6_eco.odb
