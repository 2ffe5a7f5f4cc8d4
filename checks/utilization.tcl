set level {}
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set database build/$level/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

# starting utilization of each level
# the clock tree and repair add a few points after placement, so the check allows 3 points over the target
switch $level {
  ilkn_lane {
    set target 52.0
  }
  ilkn_tx {
    set target 54.0
  }
  default {
    puts "FAIL  no target for a level named '$level'"
    exit 1
  }
}
set margin 3.0

if {![file exists $database]} {
  puts "FAIL  $database does not exist"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL  $database: $message"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# areas
# taps, fill and decap are physical cells and stay out, while SRAMs and lane footprints count at the top
set cell_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    set macro_area([$master getName]) $area
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set used $cell_area
set parts [list [format "%d cells %.0f um2" $cells $cell_area]]
dict for {name count} $macros {
  set used [expr {$used + $count * $macro_area($name)}]
  lappend parts [format "%d %s %.0f um2" $count $name [expr {$count * $macro_area($name)}]]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set measured [expr {100.0 * $used / $core_area}]

set text [format "%s utilization %.1f%% of the %.0f um2 core (%s), starting target %.0f%%, limit %.0f%%" \
  $level $measured $core_area [join $parts {, }] $target [expr {$target + $margin}]]
if {$measured <= $target + $margin} {
  puts "pass  $text"
  exit 0
}
puts "FAIL  $text"
exit 1
