# every input and output delay, every generated clock and the whole design's derates of the constraints, kept in
# ::records as they reach the timer: {delay port clock bound value reference}, {generated clock source master -}
# {derate - - bound value} and {uncertainty clock - bound value}, where reference is the delay's reference pin or -
set records {}

rename ::sta::set_port_delay ::sta::handoff_set_port_delay
proc ::sta::set_port_delay {cmd sta_cmd cmd_args port_dirs} {
  set clock [expr {"-clock" in $cmd_args ? [lindex $cmd_args [lsearch -exact $cmd_args -clock]+1] : "-"}]
  set reference [expr {"-reference_pin" in $cmd_args ? [lindex $cmd_args [lsearch -exact $cmd_args -reference_pin]+1] : "-"}]
  if {$reference ne "-"} {
    set reference [get_full_name [get_pins $reference]]
  }
  set bounds [lmap bound {max min} {expr {"-$bound" in $cmd_args ? $bound : [continue]}}]
  if {![llength $bounds]} {
    set bounds {max min}
  }
  foreach port [get_ports [lindex $cmd_args end]] {
    foreach bound $bounds {
      lappend ::records [list delay [get_full_name $port] $clock $bound [lindex $cmd_args end-1] $reference]
    }
  }
  ::sta::handoff_set_port_delay $cmd $sta_cmd $cmd_args $port_dirs
}

rename create_generated_clock handoff_create_generated_clock
proc create_generated_clock {args} {
  set name [lindex $args [lsearch -exact $args -name]+1]
  set source [lindex [lindex $args [lsearch -exact $args -source]+1] 0]
  set master [expr {"-master_clock" in $args ? [lindex $args [lsearch -exact $args -master_clock]+1] : "-"}]
  lappend ::records [list generated $name [get_full_name $source] $master -]
  # the timer reads the text of each calling frame as a list to name the SDC line, and "{*}$args" is no list
  eval [list handoff_create_generated_clock] $args
}

rename set_timing_derate handoff_set_timing_derate
proc set_timing_derate {args} {
  set words [lmap word $args {expr {[string is double -strict $word] ? [continue] : $word}}]
  if {[llength $words] == 1 && [lindex $words 0] in {-early -late}} {
    set bound [dict get {-early min -late max} [lindex $words 0]]
    lappend ::records [list derate - - $bound [lindex $args end]]
  }
  eval [list handoff_set_timing_derate] $args
}

rename set_clock_uncertainty handoff_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  if {![llength [lsearch -all -inline -regexp $args {^-(from|to|rise_from|fall_from|rise_to|fall_to)$}]]} {
    set bounds [lmap bound {setup hold} {expr {"-$bound" in $args ? $bound : [continue]}}]
    if {![llength $bounds]} {
      set bounds {setup hold}
    }
    foreach clock [get_clocks [lindex $args end]] {
      foreach bound $bounds {
        lappend ::records [list uncertainty [get_name $clock] - $bound [lindex $args end-1]]
      }
    }
  }
  eval [list handoff_set_clock_uncertainty] $args
}
