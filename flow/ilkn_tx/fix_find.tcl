# hold and slew ECO on the routed database, first sessions: one corner and one mode a session, each writing the
# endpoints whose hold slack is under the margin to a list of its own. Extraction drops the detailed router's
# patches from the wires in memory, so only the first session extracts, nothing here writes a database, and
# fix_apply.tcl edits the routed database as it was read.
set corners [list $::env(FIX_CORNER)]
set mode $::env(FIX_MODE)
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_eco.odb
if {[info exists ::env(FIX_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef build/ilkn_tx/6_fix.spef
}
# the parasitics come before the constraints, and again after them, as in sign-off's sessions: the port
# budgets' reference register is the one nearest the mean clock arrival when the constraints are read, and
# read before the wires it was another register, 12 ps later at FF in shift mode in the seventh pass, which hid
# five client-input hold misses from this listing
read_spef build/ilkn_tx/6_fix.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.$mode.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_fix.spef

# endpoints under the margin
# the finishing stage's extraction has matched sign-off's slack to the tenth of a picosecond in the fifth pass,
# so a small margin serves
set margin 5.0
set list [open $::env(FIX_LIST) w]
puts $list "# hold endpoints under $margin ps, $mode mode, $::env(FIX_CORNER) corner (flow/ilkn_tx/fix_find.tcl):\
  pin or output port, hold slack and setup slack in ps"
# each search frees the path ends of the one before, so the hold ends are read out before any setup search
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [get_property $path endpoint] [get_property $path slack]
}
set count 0
foreach {pin hold} $ends {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "[get_full_name $pin] has a hold path but no setup path"
  }
  puts $list [format "%s %.1f %.1f" [get_full_name $pin] $hold [get_property [lindex $paths 0] slack]]
  incr count
}
close $list
puts "hold endpoints under $margin ps, $mode mode, $::env(FIX_CORNER) corner: $count"

# register clock pins near the clock slew limit at TT, where sign-off holds clock pins to 60 ps
# the pass-through rank's own leaves reach 57.1 ps, and a buffer there would move those registers off the
# rank's mean, which its port budgets count from, so the threshold stands between them and the limit
if {$mode eq "func" && $::env(FIX_CORNER) eq "typical"} {
  set stream [open build/ilkn_tx/6_fix_clock_pins.txt w]
  puts $stream "# register clock pins over 58 ps of slew at TT (flow/ilkn_tx/fix_find.tcl): pin and slew in ps"
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 58.0} {
      puts $stream [format "%s %.1f" [get_full_name $pin] $slew]
      incr count
    }
  }
  close $stream
  puts "register clock pins over 58 ps of slew at TT: $count"
}
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
