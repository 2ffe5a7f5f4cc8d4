set database build/ilkn_tx/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set limit 12.0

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

if {![file exists $database]} {
  report 0 "$database does not exist"
  finish
}
if {[catch {read_db $database} message]} {
  report 0 "$database: $message"
  finish
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ilkn_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $lanes] != 4} {
  report 0 "[llength $lanes] lanes found, 4 expected"
  finish
}

# channels between neighbours in the row, which must overlap in y to form a plain channel
set lanes [lsort -integer -index 1 $lanes]
for {set i 1} {$i < 4} {incr i} {
  lassign [lindex $lanes [expr {$i - 1}]] west_name - west_bottom west_right west_top
  lassign [lindex $lanes $i] east_name east_left east_bottom - east_top
  set width [expr {double($east_left - $west_right) / $units}]
  set facing [expr {min($west_top, $east_top) - max($west_bottom, $east_bottom)}]
  report [expr {$facing > 0 && $width >= 0 && $width <= $limit}] \
    [format "channel %s to %s %.3f um wide over %.3f um, limit %.1f um" $west_name $east_name $width \
      [expr {double($facing) / $units}] $limit]
}

finish
