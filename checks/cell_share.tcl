set level {}
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set database build/$level/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set slvt_limit 0.35
set utilization_tolerance 0.04

set passed 0
set failed 0

proc report {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

switch $level {
  ilkn_lane {
    set utilization 0.52
  }
  ilkn_tx {
    set utilization 0.54
  }
  default {
    report 0 "no targets for a level named '$level'"
    finish
  }
}

if {![file exists $database]} {
  report 0 "$database does not exist"
  finish
}

# threshold counts
# taps and fill are left out, since they are physical cells of a fixed threshold
set counts {R 0 L 0 SL 0}
if {[string match *.v $database]} {
  set file [open $database]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL)\s} $line -> vt] && ![regexp {^\s*(TAPCELL|FILLER|DECAP)} $line]} {
      dict incr counts $vt
    }
  }
  close $file
} else {
  if {[catch {read_db $database} message]} {
    report 0 "$database: $message"
    finish
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  report 0 "no kit cells in $database"
  finish
}
set share [expr {double([dict get $counts SL]) / $cells}]
report [expr {$share <= $slvt_limit}] [format "%s SLVT share %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%" \
  $level [expr {100 * $share}] $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_limit}]]

# utilization
# logic cells and macros over the core, which a netlist alone does not give
if {[info exists block]} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set measured [expr {$area / $core_area}]
  report [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
    [format "%s utilization %.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" $level \
      [expr {100 * $measured}] $area $core_area [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
} else {
  puts "note  a netlist gives no utilization"
}

finish
