# Arcs of the forwarded clocks, sourced after write_timing_model with the derate of the session, ahead of the derate
# correction, and finished by forwarded_arcs once that correction has left the session at nominal delays.
# write_timing_model keeps arcs only against clocks that enter on a port, so a port whose delay counts from a clock
# generated on an output port (cl_clk, s_axil_aclk) gets none, and the forwarded clock pin gets an arc related to
# itself. Each such pin instead gets a rising_edge arc from the master's port, and each of its ports a check or an
# output arc related to the forwarded clock pin. The values are taken from the slacks of the full netlist, so that a
# session which generates the clock on the model's pin reads the same slacks: the clock's latency through the model
# is common to launch and capture, and reconvergence pessimism removal takes its derate out again.
# A port whose delay counts from a clock that enters on a port, but whose registers run on a clock divided inside
# the block (the top's scan chains 16 to 18), gets no arc from write_timing_model or one that leaves out part of
# the divided clock's latency. Its arcs are taken from the slacks in the same way, related to the clock's own port.

# port delays and generated clocks of the constraints (flow/handoff/records.tcl)
set forwarded_ports [dict create]
set forwarded_ports_delay [dict create]
set generated [dict create]
set derates [dict create]
set uncertainties [dict create]
set forwarded_ports_reference [dict create]
foreach record $records {
  lassign $record kind name clock bound value reference
  switch $kind {
    delay {
      dict set forwarded_ports $name $clock
      dict set forwarded_ports_delay $name $bound $value
      dict set forwarded_ports_reference $name $bound $reference
    }
    generated {
      dict set generated $name [list $clock $bound]
    }
    derate {
      dict set derates $bound $value
    }
    uncertainty {
      dict set uncertainties $name $bound $value
    }
  }
}
# the chip's timer derates the output arcs by the constraints' own factors
foreach bound {max min} {
  if {![dict exists $derates $bound]} {
    error "the constraints set no [dict get {max late min early} $bound] derate for the whole design"
  }
}

# forwarded clocks: generated on an output port, with the input port at the root of their masters
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      set root [get_name $clock]
      while {[dict exists $generated $root]} {
        lassign [dict get $generated $root] root_source master
        if {[llength [get_ports -quiet $root_source]]} {
          break
        }
        set root $master
      }
      if {![llength [get_ports -quiet $root_source]]} {
        error "forwarded clock [get_name $clock] has no input port at the root of its masters"
      }
      dict set forwarded [get_name $clock] [list [get_full_name $source] [get_property $clock period] $root_source]
    }
  }
}

# slacks of their ports with the derate, each transition on its own, and without clock uncertainty, which the
# session that reads the model adds again. write_timing_model leaves the port nets without parasitics, so the
# SPEF is read again. A port without a timed path gets no arc, although its port property has a slack. The
# slack is asked first, because the first arrival asked in the session came back unset.
read_spef $spef
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# related pin and period of each port that takes arcs from its slacks
set related [dict create]
dict for {port clock} $forwarded_ports {
  if {[dict exists $forwarded $clock]} {
    dict set related $port [lrange [dict get $forwarded $clock] 0 1]
  }
}

# ports on a clock that enters on a port, whose worst path at either bound starts or ends on a register of a clock
# divided inside the block
proc divided_inside {clock} {
  if {$clock eq "" || ![get_property $clock is_generated]} {
    return 0
  }
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      return 0
    }
  }
  return 1
}
set divided_ports {}
dict for {port clock} $forwarded_ports {
  if {[dict exists $related $port] || $clock eq "-"} {
    continue
  }
  set clock_port [lindex [get_property [get_clocks $clock] sources] 0]
  if {![get_property $clock_port is_port] || [get_property $clock_port direction] ne "input"} {
    continue
  }
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  set far [expr {$input ? "endpoint_clock" : "startpoint_clock"}]
  foreach bound {max min} {
    foreach path [find_timing_paths [expr {$input ? "-from" : "-to"}] [get_ports $port] -path_delay $bound \
        -group_path_count 1] {
      if {[divided_inside [get_property $path $far]] && ![dict exists $related $port]} {
        dict set related $port [list [get_full_name $clock_port] [get_property [get_clocks $clock] period]]
        lappend divided_ports $port
      }
    }
  }
}
puts "ports on registers of clocks divided inside the block: [join $divided_ports {, }]"


set forwarded_slacks [dict create]
set forwarded_offsets [dict create]
set forwarded_uncertainty [dict create]
dict for {port clock} $forwarded_ports {
  if {![dict exists $related $port]} {
    continue
  }
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  if {![llength [find_timing_paths $side [get_ports $port] -path_delay max -group_path_count 1]]} {
    continue
  }
  foreach bound {max min} {
    foreach transition {rise fall} {
      set slack [get_property [get_ports $port] slack_${bound}_$transition]
      if {abs($slack) < 1e20} {
        dict set forwarded_slacks $port $bound $transition $slack
      }
    }
  }
  # the model's session takes the related clock's uncertainty at an input's check, and sign-off the capturing
  # register's: clk_div4 has 112.9 ps at setup where core_clk has 28.2. The difference moves the check.
  if {[get_property [get_ports $port] direction] eq "input"} {
    foreach bound {max min} kind {setup hold} {
      set path [find_timing_paths -from [get_ports $port] -path_delay $bound -group_path_count 1]
      set far [expr {[llength $path] ? [get_name [get_property $path endpoint_clock]] : $clock}]
      foreach name [list $far $clock] {
        if {![dict exists $uncertainties $name $kind]} {
          error "the constraints set no $kind uncertainty on $name"
        }
      }
      dict set forwarded_uncertainty $port $bound \
        [expr {[dict get $uncertainties $far $kind] - [dict get $uncertainties $clock $kind]}]
    }
  }

  # the arrival at the delay's reference pin, with the derate, which the model's session adds to the delay. A
  # forwarded clock's delays have none, and its latency to the port counts at launch and capture alike.
  foreach bound {max min} {
    if {[dict exists $forwarded_ports_reference $port $bound]} {
      set reference [dict get $forwarded_ports_reference $port $bound]
      set arrival [expr {$reference eq "-" ? 0.0 : [get_property [get_pins $reference] arrival_${bound}_rise]}]
      dict set forwarded_offsets $port $bound $arrival
    }
  }
}
set offsets [lsort -real [concat {*}[lmap {port bounds} $forwarded_offsets {dict values $bounds}]]]
if {[llength $offsets]} {
  puts [format "reference arrivals of %d ports: %.1f to %.1f ps" [dict size $forwarded_offsets] [lindex $offsets 0] \
    [lindex $offsets end]]
}

# latency of each forwarded clock at its port
proc forwarded_latency {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  set latency {}
  foreach bound {max min} {
    foreach transition {rise fall} {
      dict set latency $bound $transition [get_property $pin arrival_${bound}_$transition]
    }
  }
  return $latency
}

proc scalar_group {indent related type tables {condition ""}} {
  set lines [list "${indent}timing() \{" "$indent  related_pin : \"$related\";" "$indent  timing_type : $type;"]
  if {$condition ne ""} {
    lappend lines "$indent  sdf_cond : \"$condition\";"
  }
  foreach {table value} $tables {
    lappend lines "$indent  $table\(scalar\) \{" "$indent    values(\"[format %.5f $value]\");" "$indent  \}"
  }
  lappend lines "$indent\}"
  return $lines
}

proc forwarded_arcs {model} {
  global forwarded forwarded_ports forwarded_ports_delay forwarded_slacks forwarded_offsets forwarded_uncertainty \
    related derates

  # nominal latency
  set groups [dict create]
  dict for {clock source} $forwarded {
    lassign $source port period master
    set nominal [forwarded_latency $port]
    foreach bound {max min} condition {"" early} {
      set rise [dict get $nominal $bound rise]
      set fall [expr {[dict get $nominal $bound fall] - $period / 2.0}]
      set slew_rise [get_property [sta::get_port_pin [get_ports $port]] slew_${bound}_rise]
      set slew_fall [get_property [sta::get_port_pin [get_ports $port]] slew_${bound}_fall]
      dict lappend groups $port {*}[scalar_group "      " $master rising_edge \
        [list cell_rise $rise cell_fall $fall rise_transition $slew_rise fall_transition $slew_fall] $condition]
    }
    puts [format "forwarded clock %s: latency %.1f ps late, %.1f ps early at nominal" $clock \
      [dict get $nominal max rise] [dict get $nominal min rise]]
  }

  # a check at an input needs the slack that a check related to the forwarded pin gives over one period of that
  # clock, and an output arc the same after the timer's derate, each moved by the delay's reference arrival
  set counts [dict create input 0 output 0]
  dict for {port clock} $forwarded_ports {
    if {![dict exists $related $port] || ![dict exists $forwarded_slacks $port]} {
      continue
    }
    lassign [dict get $related $port] source period
    set slacks [dict get $forwarded_slacks $port]
    set delays [dict get $forwarded_ports_delay $port]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set tables(max) {}
    set tables(min) {}
    foreach transition {rise fall} {
      if {[dict exists $slacks max $transition] && [dict exists $delays max]} {
        set slack [dict get $slacks max $transition]
        set offset [dict get $forwarded_offsets $port max]
        if {$input} {
          set value [expr {$period - [dict get $delays max] - $slack - $offset}]
          lappend tables(max) ${transition}_constraint [expr {$value + [dict get $forwarded_uncertainty $port max]}]
        } else {
          set value [expr {$period - [dict get $delays max] - $slack + $offset}]
          lappend tables(max) cell_$transition [expr {$value / [dict get $derates max]}]
        }
      }
      if {[dict exists $slacks min $transition] && [dict exists $delays min]} {
        set slack [dict get $slacks min $transition]
        set offset [dict get $forwarded_offsets $port min]
        if {$input} {
          set value [expr {[dict get $delays min] - $slack + $offset}]
          lappend tables(min) ${transition}_constraint [expr {$value + [dict get $forwarded_uncertainty $port min]}]
        } else {
          set value [expr {$slack - [dict get $delays min] + $offset}]
          lappend tables(min) cell_$transition [expr {$value / [dict get $derates min]}]
        }
      }
    }
    if {$input} {
      if {[llength $tables(max)]} {
        dict lappend groups $port {*}[scalar_group "      " $source setup_rising $tables(max)]
      }
      if {[llength $tables(min)]} {
        dict lappend groups $port {*}[scalar_group "      " $source hold_rising $tables(min)]
      }
    } else {
      foreach bound {max min} condition {"" early} {
        if {[llength $tables($bound)]} {
          set slews {}
          foreach transition {rise fall} {
            lappend slews ${transition}_transition [get_property [sta::get_port_pin [get_ports $port]] slew_${bound}_$transition]
          }
          dict lappend groups $port {*}[scalar_group "      " $source rising_edge [concat $tables($bound) $slews] $condition]
        }
      }
    }
    dict incr counts [expr {$input ? "input" : "output"}]
  }

  # the groups replace whatever write_timing_model gave those pins
  set stream [open $model]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set text {}
  set pin ""
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
      set depth 0
    }
    if {$skip} {
      if {$line eq "      \}"} {
        set skip 0
      }
      continue
    }
    if {[dict exists $groups $pin] && [regexp {^      timing\(\)} $line]} {
      set skip 1
      continue
    }
    if {[dict exists $groups $pin] && $line eq "    \}"} {
      lappend text {*}[dict get $groups $pin]
      dict unset groups $pin
    }
    lappend text $line
  }
  if {[dict size $groups]} {
    error "the model has no pin for [join [dict keys $groups] {, }]"
  }
  set stream [open $model w]
  puts $stream [join $text \n]
  close $stream
  puts "forwarded clock arcs: [dict size $forwarded] clocks, [dict get $counts input] inputs, [dict get $counts output] outputs"
}
