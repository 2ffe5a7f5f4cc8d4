# Each slack is read before the next search, which frees the paths of the one before.
proc report_clock_slack {corner} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1 -corner $corner]
    if {$worst eq ""} {
      continue
    }
    set wns [get_property $worst slack]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -corner $corner] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "%s %-12s wns %8.1f ps  tns %10.1f ps" $corner $name $wns $tns]
  }
}
