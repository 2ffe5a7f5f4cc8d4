# Worst setup and hold through each group of lane pins, with the lanes as their timing views, as the top's
# sign-off run times them: one OpenSTA session for a mode and corner, beside the flat sessions of
# checks/flat_timing.tcl, so that checks/boundary_table.py can set the two side by side.
proc suppress_message {tool id} {
  if {$tool eq "STA"} {
    suppress_msg $id
  }
}

set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]
source flow/kit.tcl
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

set extraction [dict get {slow SS fast FF} $corner]
set view $::env(LANE_VIEWS)/ilkn_lane_$corner.lib
set top_netlist $::env(TOP_RUN)/layout/final.v
set top_spef $::env(TOP_RUN)/parasitics/$extraction.spef
set top_sdc $::env(TOP_RUN)/timing/$mode/$extraction/effective.sdc
foreach file [list $view $top_netlist $top_spef $top_sdc] {
  if {![file exists $file]} {
    puts "FAIL  input $file is missing"
    exit 1
  }
}
read_liberty -corner $corner $view
read_verilog $top_netlist
link_design ilkn_tx
set clock_tree_built 1
# sign-off writes the constraints as read in ns, where this session counts in the kit's ps
set_cmd_units -time ns -capacitance fF
read_sdc $top_sdc
set_cmd_units -time ps -capacitance fF
lassign [dict get {func {core_clk 941.18} shift {scan_clk 10000.0}} $mode] first_clock first_period
set period_read [get_property [get_clocks $first_clock] period]
if {abs($period_read - $first_period) >= 1.0} {
  puts "FAIL  $first_clock period $period_read ps as read"
  exit 1
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $top_spef

set lanes [lsort [lmap cell [get_cells -filter "ref_name == ilkn_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  puts "FAIL  [llength $lanes] lane copies of 4"
  exit 1
}

# the same groups as the flat session's lane boundary
set boundary_pins {
  into {lane_rst lane_align lane_phase* st_word* st_count* cfg_*}
  out {st_pull* sts_*}
  pma pma_data*
  scan_in scan_in*
  scan_out scan_out*
}
foreach lane $lanes {
  foreach {direction patterns} $boundary_pins {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $lane/ $pattern}]]
    if {![llength $pins]} {
      puts "FAIL  $lane $direction: no pins"
      exit 1
    }
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
      if {$worst eq ""} {
        puts "hier  $lane $direction $check none"
        continue
      }
      set path [lindex $worst 0]
      puts [format "hier  %s %s %s %.1f at %s" $lane $direction $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts "session $mode $corner finished"
