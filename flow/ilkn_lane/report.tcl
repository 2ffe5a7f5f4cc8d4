# late arrival of each clock at its registers, sorted, by clock name
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    # the divider flops launch the divided clocks and are no sinks of the tree
    if {[string match *u_divider/div* [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    dict lappend arrivals [get_name $clocks] [get_property $pin arrival_max_rise]
  }
  return [dict map {clock times} $arrivals {lsort -real $times}]
}

proc mean_insertion {clock} {
  set times [dict get [sink_arrivals] $clock]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc register_clock_pin {pin} {
  return [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_register_clock == 1"]
}

# insertion from the core_clk pin, the spread in each domain, and the largest difference between
# launch and capture clock over the paths of each crossing
proc report_clock_tree {corner} {
  set arrivals [sink_arrivals]
  set clocks [lsort [dict keys $arrivals]]
  dict for {clock times} $arrivals {
    set first [lindex $times 0]
    set last [lindex $times end]
    puts [format "%s %-9s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" $corner $clock \
      [llength $times] $first [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $last [expr {$last - $first}]]
  }

  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      # the ends are taken first, since reading an arrival frees the paths of the search
      set ends {}
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
          -group_path_count 100000 -endpoint_path_count 1 -corner $corner] {
        lappend ends [get_property $path startpoint] [get_property $path endpoint]
      }
      set worst 0.0
      set count 0
      foreach {start end} $ends {
        set from [register_clock_pin $start]
        set to [register_clock_pin $end]
        if {$from eq "" || $to eq ""} {
          continue
        }
        set skew [expr {abs([get_property $from arrival_max_rise] - [get_property $to arrival_max_rise])}]
        set worst [expr {max($worst, $skew)}]
        incr count
      }
      if {$count} {
        puts [format "%s crossing %-8s -> %-8s paths %5d  skew %5.1f ps" $corner $launch $capture $count $worst]
      }
    }
  }
}

# each worst slack is read before the next search, which frees the paths of the one before
proc report_clock_slack {corner} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_group $name -path_delay $delay -sort_by_slack -group_path_count 1 \
        -corner $corner]
      if {$worst eq ""} {
        continue
      }
      set wns [get_property $worst slack]
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0 -corner $corner] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
      }
      puts [format "%s %-9s %-5s wns %8.1f ps  tns %10.1f ps  failing %5d" $corner $name $check $wns $tns $failing]
    }
  }
}

# logic cells only, without taps and fill
proc report_cells {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  }
  puts [format "cells %d  area %.1f um2" $count $area]
  report_design_area
}
