set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners {slow typical fast}
source flow/kit.tcl
if {$level eq "ilkn_tx"} {
  source flow/ilkn_tx/macros.tcl
}

read_db build/$level/6_final.odb
read_spef build/$level/6_final.spef

# port constraints as the constraints set them
# each call of the commands below is kept for the pin table before it goes to the timer
source flow/handoff/records.tcl

rename set_max_delay handoff_set_max_delay
proc set_max_delay {args} {
  # the delay is the one word that is neither an option nor an option's value
  set delay ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}} {
      incr i
    } elseif {[string is double -strict $word]} {
      set delay $word
    }
  }
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach port [get_ports -quiet [lindex $args $from+1]] {
      lappend ::records [list max_delay [get_full_name $port] - max $delay]
    }
  }
  # the timer reads the text of each calling frame as a list to name the SDC line, and "{*}$args" is no list
  eval [list handoff_set_max_delay] $args
}

rename set_case_analysis handoff_set_case_analysis
proc set_case_analysis {value objects} {
  foreach port [get_ports -quiet $objects] {
    lappend ::records [list constant [get_full_name $port] - - $value]
  }
  handoff_set_case_analysis $value $objects
}

set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend records [list clock [get_full_name $source] [get_name $clock] - -]
    }
  }
}

# mean arrival of each clock that a budget counts from, by corner
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  foreach corner $corners {
    lappend records [list reference $label $clock $corner [format %.1f [mean_clock_arrival $clock $corner]]]
  }
}

file mkdir build/handoff/work/$level
set stream [open build/handoff/work/$level/ports.$mode w]
puts $stream [join $records \n]
close $stream

file mkdir build/handoff/$level
write_sdc -no_timestamp build/handoff/$level/$level.$mode.sdc
