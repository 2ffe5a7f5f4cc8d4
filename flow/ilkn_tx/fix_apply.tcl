# hold and slew ECO on the routed database, last session: hold buffers at the endpoints that the sessions of
# fix_find.tcl listed, design repair at SS on the extracted wires, then legalisation of the new and resized
# cells alone and incremental routing. The database is the routed one as read, with the detailed router's
# patches, and its wires are destroyed only on the nets that changed.
set corners {slow}
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_eco.odb
set clock_tree_built 1
read_sdc constraints/ilkn_tx.func.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_fix.spef
source flow/ilkn_tx/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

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

# design rules at SS
# the scan enable's case analysis is lifted as in the earlier repairs, so that its tree is judged too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
