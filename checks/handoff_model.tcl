# sta has suppress_msg in place of the flow's command, and the kit suppresses only the timer's messages
proc suppress_message {tool id} {
  if {$tool eq "STA"} {
    suppress_msg $id
  }
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
set margin $::env(MARGIN)
set corners [list $corner]
source flow/kit.tcl
set record $::env(OUT)/${level}_$corner.full

set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    incr failures
    puts "FAIL  $text"
  }
}

proc finish {} {
  global level corner side failures
  puts "session $level $side $corner finished, $failures failed"
  exit [expr {$failures > 0}]
}

proc read_lines {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

# full-session reference arrivals, by clock and bound
set references {}
if {$side eq "model"} {
  if {![file exists $record]} {
    report 0 "no record of the full session: $record"
    finish
  }
  foreach line [read_lines $record] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - clock pin max min
      dict set references $clock max $max
      dict set references $clock min $min
    }
  }
  # the model has no register, so each reference pin of the full session becomes an offset on the delay
  proc at_mean_arrival {clock} {
    if {![dict exists $::references $clock]} {
      return [list -clock $clock]
    }
    return [list -clock $clock -reference_pin @$clock]
  }

  # clocks generated on pins inside the block have no pin here, and the model's arcs already hold their paths.
  # A clock generated on a port from such a clock is generated from that clock's own source instead, on the
  # model's own pin, since the model's checks and output arcs of its ports are related to that pin.
  set inside {}
  rename create_generated_clock handoff_create_generated_clock
  proc create_generated_clock {args} {
    set name [lindex $args [lsearch -exact $args -name]+1]
    set source [lsearch -exact $args -source]
    set divide [lsearch -exact $args -divide_by]
    set ratio [expr {$divide >= 0 ? [lindex $args $divide+1] : 1}]
    if {![llength [lindex $args end]]} {
      dict set ::inside $name [list [lindex $args $source+1] $ratio]
      puts "note  $name is generated inside the block and left out"
      return
    }
    if {![llength [lindex $args $source+1]]} {
      set master [lsearch -exact $args -master_clock]
      if {$master < 0 || ![dict exists $::inside [lindex $args $master+1]]} {
        error "$name has no source here"
      }
      lassign [dict get $::inside [lindex $args $master+1]] root root_ratio
      set args [lreplace $args $master $master+1]
      set args [lreplace $args $source $source+1 -source $root]
      set divide [lsearch -exact $args -divide_by]
      set args [lreplace $args $divide $divide+1 -divide_by [expr {$ratio * $root_ratio}]]
      set pin [get_pins u_model/[get_full_name [lindex $args end]]]
      set args [lreplace $args end end $pin]
      puts "note  $name is generated from [get_full_name $root] divided by [expr {$ratio * $root_ratio}] on [get_full_name $pin]"
    }
    handoff_create_generated_clock {*}$args
  }
}

# ports with a port delay
# every input and output delay passes through set_port_delay, which notes its ports here
set delayed {}
rename ::sta::set_port_delay ::sta::handoff_set_port_delay
proc ::sta::set_port_delay {cmd sta_cmd cmd_args port_dirs} {
  global delayed references
  set reference [lsearch -exact $cmd_args -reference_pin]
  if {$reference >= 0 && [string match @* [lindex $cmd_args $reference+1]]} {
    set clock [string range [lindex $cmd_args $reference+1] 1 end]
    set max [expr {"-max" in $cmd_args}]
    if {$max == ("-min" in $cmd_args)} {
      error "$cmd with an offset reference needs exactly one of -max and -min"
    }
    set bound [expr {$max ? "max" : "min"}]
    if {![dict exists $references $clock $bound]} {
      error "the full session recorded no reference arrival of $clock"
    }
    set cmd_args [lreplace $cmd_args $reference $reference+1]
    set offset [dict get $references $clock $bound]
    if {$cmd eq "set_output_delay"} {
      set offset [expr {-$offset}]
    }
    set delay [expr {[lindex $cmd_args end-1] + $offset}]
    set cmd_args [lreplace $cmd_args end-1 end-1 $delay]
  }
  foreach port [get_ports [lindex $cmd_args end]] {
    dict set delayed [get_full_name $port] 1
  }
  ::sta::handoff_set_port_delay $cmd $sta_cmd $cmd_args $port_dirs
}

# design
if {$side eq "full"} {
  if {$level eq "ilkn_tx"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $::env(LANE_MODEL)
  }
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_liberty -corner $corner $::env(MODEL)

  # one instance of the model cell under the block's own port declarations
  set names {}
  set declarations {}
  foreach line [read_lines $::env(NETLIST)] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations [string trim $line]
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  set wrapper $::env(OUT)/${level}_$corner.model.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_model ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "$level u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_model
}

# constraints
set clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  report 0 "constraints: $message"
  finish
}
set_propagated_clock [all_clocks]
if {$side eq "full"} {
  read_spef $::env(SPEF)
}

# the worst path from an input or to an output, since a port property gives an unloaded input a slack as well
proc slack {port bound} {
  set object [get_ports $port]
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  set path [find_timing_paths $side $object -path_delay $bound -group_path_count 1 -sort_by_slack]
  if {$path eq ""} {
    return none
  }
  return [format %.1f [get_property $path slack]]
}

set ports [lsort -dictionary [dict keys $delayed]]
report [expr {[llength $ports] > 0}] "[llength $ports] ports with a port delay"

if {$side eq "full"} {
  set stream [open $record w]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    puts $stream [list reference $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach port $ports {
    puts $stream [list port $port [slack $port max] [slack $port min]]
  }
  close $stream
  finish
}

# comparison
set full {}
foreach line [read_lines $record] {
  if {[lindex $line 0] eq "port"} {
    dict set full [lindex $line 1] [lrange $line 2 3]
  }
}
set missing [lmap port [dict keys $full] {expr {$port in $ports ? [continue] : $port}}]
report [expr {![llength $missing]}] "[llength $missing] ports of the full session without a delay here [lrange $missing 0 4]"

set worst {max {0 ""} min {0 ""}}
set over {}
set untimed {}
set stream [open $::env(OUT)/${level}_$corner.model w]
foreach port $ports {
  if {![dict exists $full $port]} {
    lappend over [list inf "$port has no full-session slack"]
    continue
  }
  set model_slacks [list [slack $port max] [slack $port min]]
  puts $stream [list port $port {*}$model_slacks]
  foreach bound {max min} full_slack [dict get $full $port] model_slack $model_slacks {
    if {$full_slack eq "none" || $model_slack eq "none"} {
      if {$full_slack ne $model_slack} {
        lappend over [list inf "$port $bound full $full_slack model $model_slack"]
      } elseif {$bound eq "max"} {
        lappend untimed $port
      }
      continue
    }
    set difference [expr {$model_slack - $full_slack}]
    if {abs($difference) > abs([lindex [dict get $worst $bound] 0])} {
      dict set worst $bound [list $difference $port]
    }
    if {abs($difference) > $margin} {
      lappend over [list [expr {abs($difference)}] [format "%s %s full %.1f model %.1f ps" $port $bound $full_slack $model_slack]]
    }
  }
}
close $stream
puts "note  [llength $untimed] ports without a path in either session [lrange $untimed 0 4]"
foreach bound {max min} {
  lassign [dict get $worst $bound] difference port
  puts [format "note  largest %s difference %+.1f ps at %s" $bound $difference $port]
}
# the largest differences first
set over [lmap entry [lsort -real -decreasing -index 0 $over] {lindex $entry 1}]
report [expr {![llength $over]}] "[llength $over] port slacks differ by more than $margin ps[expr {[llength $over] ? ", the largest: [join [lrange $over 0 4] {; }]" : ""}]"
finish
