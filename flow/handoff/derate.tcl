# Derate correction of a timing model written by write_timing_model, sourced after it with $model naming the
# written Liberty file and $spef the parasitics of the session. It rewrites the model in place.

# boundary times
# write_timing_model leaves the output nets without parasitics, so the SPEF is read again
read_spef $spef

# required times at the inputs and arrivals at the outputs, by bound and data transition. The slack is asked first,
# because the first arrival asked in the session came back unset.
proc boundary_times {} {
  set times {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach bound {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${bound}_$transition]
        set arrival [get_property $pin arrival_${bound}_$transition]
        if {abs($arrival) > 1e20 || ($input && abs($slack) > 1e20)} {
          continue
        }
        if {!$input} {
          set time $arrival
        } elseif {$bound eq "max"} {
          set time [expr {$arrival + $slack}]
        } else {
          set time [expr {$arrival - $slack}]
        }
        dict set times [get_full_name $port] $bound $transition $time
      }
    }
  }
  return $times
}

set derated [boundary_times]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
# cells with a derate of their own, such as the top's SRAMs, go back to nominal too
foreach lib_cell [get_lib_cells -quiet */fakeregfile_128x64] {
  set_timing_derate -cell_delay -early 1.0 $lib_cell
  set_timing_derate -cell_delay -late 1.0 $lib_cell
}
set nominal [boundary_times]

# derate and early arcs
# write_timing_model ignores set_timing_derate, and the top's timer derates the model's delay arcs but not its checks.
# Every setup and hold value therefore takes the change that the derate makes in the required time at its pin, and
# the clock-to-output tables stay nominal. The model's own output arc carries the late path alone, so each output gets
# a second arc with the early path. That arc has an sdf_cond of its own, because the timer keeps only the first of two
# arcs with the same pins and type.
proc offset {kind pin transition} {
  global derated nominal moved
  # a setup arc needs the late times alone and a hold arc the early ones: an input that only a set_max_delay
  # bounds, such as an asynchronous reset with its hold check false, has no early time
  set bounds [dict get {setup max hold min early {max min}} $kind]
  foreach times [list $derated $nominal] {
    foreach bound $bounds {
      if {![dict exists $times $pin $bound $transition]} {
        error "$pin has a $kind arc but no $bound $transition time"
      }
    }
  }
  switch $kind {
    setup {
      set offset [expr {[dict get $nominal $pin max $transition] - [dict get $derated $pin max $transition]}]
    }
    hold {
      set offset [expr {[dict get $derated $pin min $transition] - [dict get $nominal $pin min $transition]}]
    }
    early {
      set offset [expr {[dict get $nominal $pin min $transition] - [dict get $nominal $pin max $transition]}]
    }
  }
  dict lappend moved $kind $offset
  return $offset
}

proc shift_values {line offset} {
  regexp {^(.*values\(")([^"]*)("\).*)$} $line -> head numbers tail
  set numbers [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
  return $head[join $numbers ,]$tail
}

set stream [open $model]
set lines [split [string trimright [read $stream]] \n]
close $stream

set text {}
set moved {}
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {^\s*(\w+)\(\w+\)} $line -> table
  if {[regexp {^(\s*)timing\(\)} $line -> indent]} {
    set type ""
    set group {}
    set early {}
  }
  if {![info exists indent]} {
    lappend text $line
    continue
  }

  regexp {timing_type : (\w+);} $line -> type
  set early_line $line
  if {[regexp {values\(} $line]} {
    switch -glob $type,$table {
      setup_*,*_constraint - hold_*,*_constraint {
        set kind [lindex [split $type _] 0]
        set line [shift_values $line [offset $kind $pin [lindex [split $table _] 0]]]
      }
      rising_edge,cell_* {
        set early_line [shift_values $line [offset early $pin [lindex [split $table _] 1]]]
      }
    }
  }
  lappend group $line
  lappend early $early_line
  if {[string match *timing_type* $line]} {
    lappend early "$indent  sdf_cond : \"early\";"
  }

  if {$line eq "$indent\}"} {
    lappend text {*}$group
    if {$type eq "rising_edge"} {
      lappend text {*}$early
    }
    unset indent
  }
}

set stream [open $model w]
puts $stream [join $text \n]
close $stream
dict for {kind values} $moved {
  set values [lsort -real $values]
  puts [format "%s: %d values moved by %+.1f to %+.1f ps" $kind [llength $values] [lindex $values 0] [lindex $values end]]
}
