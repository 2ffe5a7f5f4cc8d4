# register arrivals
# late arrival of the rising edge at every register clock pin, by level and clock
set arrivals {}
set arrival_at {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set name [get_full_name $pin]
  # the divider flops launch the divided clocks and are no sinks of the tree
  if {[string match *u_divider/div* $name]} {
    continue
  }
  set level top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set level $lane
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals [list $level [get_name $clocks]] $arrival
  dict set arrival_at $pin $arrival
}

# lane clock pins
# a hierarchical pin has no arrival of its own, so the lane's figures count from the earliest leaf pin on its
# core_clk net inside the lane
set pin_arrival {}
foreach lane $lanes {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/core_clk] -filter "direction == input"] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    dict set pin_arrival $lane [tcl::mathfunc::min {*}$times]
  } else {
    report 0 "clock $lane has no clock arrival at its core_clk pin"
  }
}

proc insertion {label times offset origin target} {
  if {![llength $times]} {
    if {$target ne ""} {
      report 0 "clock $label has no registers"
    }
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $offset}]
  set latest [expr {[tcl::mathfunc::max {*}$times] - $offset}]
  set text "clock $label insertion from $origin mean [ps $mean] max [ps $latest] ps"
  if {$target eq ""} {
    puts "note  $text, [llength $times] registers"
  } else {
    report [expr {$latest <= $target}] "$text, target $target ps, [llength $times] registers"
  }
}

proc skew {label times target} {
  if {![llength $times]} {
    return
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$target eq ""} {
    puts "note  clock $label skew [ps $spread] ps"
  } else {
    report [expr {$spread <= $target}] "clock $label skew [ps $spread] ps, target $target ps"
  }
}

puts "note  clock figures in ps from late arrivals, insertion judged at the latest register, skew as the spread"

# functional clocks
# the specification's targets name the functional clocks, so shift mode is reported and not judged
if {$mode eq "func"} {
  set lane_insertion {core_clk 350 clk_div2 420 clk_div4 420}
  set block_insertion {core_clk 595 clk_div2 714 clk_div4 714}

  foreach lane $lanes {
    if {![dict exists $pin_arrival $lane]} {
      continue
    }
    foreach {base clock} [list core_clk core_clk clk_div2 ${lane}_clk_div2 clk_div4 ${lane}_clk_div4] {
      set times [expr {[dict exists $arrivals [list $lane $clock]] ? [dict get $arrivals [list $lane $clock]] : {}}]
      insertion "$lane $base" $times [dict get $pin_arrival $lane] "the lane pin" [dict get $lane_insertion $base]
      insertion "$lane $base" $times 0 "the port" ""
      skew "$lane $base" $times 80
    }
  }

  foreach clock {core_clk clk_div2 clk_div4 pass_clk} {
    set times [expr {[dict exists $arrivals [list top $clock]] ? [dict get $arrivals [list top $clock]] : {}}]
    set target [expr {[dict exists $block_insertion $clock] ? [dict get $block_insertion $clock] : ""}]
    insertion "top $clock" $times 0 "the port" $target
    skew "top $clock" $times 80
  }

  # through the hierarchy
  # each lane's divided clocks belong with the top's clock of the same rate
  foreach base {core_clk clk_div2 clk_div4} {
    set times [expr {[dict exists $arrivals [list top $base]] ? [dict get $arrivals [list top $base]] : {}}]
    foreach lane $lanes {
      set clock [expr {$base eq "core_clk" ? $base : "${lane}_$base"}]
      if {[dict exists $arrivals [list $lane $clock]]} {
        lappend times {*}[dict get $arrivals [list $lane $clock]]
      }
    }
    insertion "block $base" $times 0 "the port" [dict get $block_insertion $base]
    skew "block $base" $times 100
  }

  # crossings
  # skew is taken between the launch and capture clock arrivals of every endpoint's worst hold path. A crossing
  # inside a lane has 80 ps, and one inside the top or between top and lane 100 ps.
  dict for {crossing ends} $crossing_ends {
    set worst 0.0
    set count 0
    foreach {start end} $ends {
      set from [register_clock_pin $start]
      set to [register_clock_pin $end]
      if {$from eq "" || $to eq "" || ![dict exists $arrival_at $from] || ![dict exists $arrival_at $to]} {
        continue
      }
      set worst [expr {max($worst, abs([dict get $arrival_at $from] - [dict get $arrival_at $to]))}]
      incr count
    }
    set target [expr {[string match "u_lane* * to *" $crossing] ? 80 : 100}]
    if {$count} {
      report [expr {$worst <= $target}] "clock crossing $crossing skew [ps $worst] ps, target $target ps, $count paths"
    }
  }
} else {
  dict for {key times} $arrivals {
    lassign $key level clock
    set offset [expr {$level ne "top" && [dict exists $pin_arrival $level] ? [dict get $pin_arrival $level] : 0}]
    insertion "$level $clock" $times $offset [expr {$level eq "top" ? "the port" : "the lane pin"}] ""
    skew "$level $clock" $times ""
  }
}
