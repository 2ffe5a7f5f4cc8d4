# scan chain ECO, last sessions: one mode and corner a session times the routed result on extracted wires, and the
# stage stops when a moved leaf's scan input is under the hold margin or any endpoint misses setup or hold
set corner $::env(CHAIN_CORNER)
set corners [list $corner]
set mode $::env(CHAIN_MODE)
source flow/kit.tcl
source flow/ilkn_tx/macros.tcl

read_db build/ilkn_tx/6_chain.odb
if {[info exists ::env(CHAIN_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef build/ilkn_tx/6_chain.spef
}
read_spef build/ilkn_tx/6_chain.spef
set clock_tree_built 1
read_sdc constraints/ilkn_tx.$mode.sdc
set_propagated_clock [all_clocks]
read_spef build/ilkn_tx/6_chain.spef

set failures 0
set margin 5.0
foreach file [glob build/ilkn_tx/6_chain_*.list] {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set pin [get_pins "[string map {\\ {}} [lindex $line 1]]/SI"]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    puts [format "chain %s leaf %s: hold %.1f ps, setup %.1f ps ($mode, $corner)" [lindex $line 0] [get_full_name $pin] \
      $hold $setup]
    if {$hold < $margin} {
      incr failures
    }
  }
  close $stream
}
foreach delay {max min} check {setup hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set slack [get_property $worst slack]
  puts [format "worst %s slack %.1f ps at %s ($mode, $corner)" $check $slack [get_full_name [get_property $worst endpoint]]]
  if {$slack < 0.0} {
    incr failures
  }
}
report_checks -path_delay min -to [get_ports scan_out*] -group_path_count 3 -format end -digits 1
if {$failures} {
  error "scan chain ECO: $failures checks under their margins ($mode, $corner)"
}
