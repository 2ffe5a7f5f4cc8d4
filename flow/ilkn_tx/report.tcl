# counts the nets whose M4 and M6 guides cross a vertical line through the middle of each SRAM, the cut that the
# floorplan's strip height is sized for, against the tracks of each layer above the lanes there
proc report_cut_demand {guide_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set srams {}
  set strip_bottom 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 {
        lappend srams $inst
      }
      ilkn_lane {
        set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
      }
    }
  }
  set cuts {}
  foreach sram $srams {
    set box [$sram getBBox]
    lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  set crossing [dict create]
  set stream [open $guide_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
      set net $line
    } elseif {[llength $line] == 5 && [lindex $line 4] in {M4 M6}} {
      lassign $line x0 y0 x1 y1 layer
      foreach cut $cuts {
        if {$x0 < $cut && $x1 > $cut} {
          dict set crossing $cut $layer $net 1
        }
      }
    }
  }
  close $stream

  set strip [expr {[[$block getDieArea] yMax] - $strip_bottom}]
  set sram_height [[[lindex $srams 0] getMaster] getHeight]
  set m4_tracks [expr {($strip - $sram_height) / [[$tech findLayer M4] getPitch]}]
  set m6_tracks [expr {$strip / [[$tech findLayer M6] getPitch]}]
  foreach cut [lsort -integer $cuts] {
    set counts {}
    foreach layer {M4 M6} {
      lappend counts [expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}]
    }
    puts [format "cut at x %7.2f um: M4 %5d nets of %5d tracks, M6 %5d nets of %5d tracks" \
      [ord::dbu_to_microns $cut] [lindex $counts 0] $m4_tracks [lindex $counts 1] $m6_tracks]
  }
}

# hold buffers by launching and capturing clock and by endpoint kind, each buffer counted once, at the first
# endpoint that its output reaches through buffers; the clocks are those of that endpoint's worst hold path
proc report_hold_buffers {corner} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set groups [dict create]
  set ends [dict create]
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set sink {}
    while {$sink eq "" && $net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          break
        }
      }
      if {$sink eq "" && $next eq "NULL"} {
        foreach bterm [$net getBTerms] {
          set sink [$bterm getName]
        }
      }
      set net $next
    }
    if {$sink eq ""} {
      dict lappend groups "no endpoint" [$buffer getName]
      continue
    }
    if {![dict exists $ends $sink]} {
      set object [get_pins -quiet $sink]
      if {![llength $object]} {
        set object [get_ports -quiet $sink]
      }
      set path {}
      if {[llength $object]} {
        set path [lindex [find_timing_paths -to $object -path_delay min -group_path_count 1 -corner $corner] 0]
      }
      # a buffer ahead of a gate is judged by the worst hold path through that gate
      if {$path eq "" && [llength $object]} {
        set path [lindex [find_timing_paths -through $object -path_delay min -group_path_count 1 -corner $corner] 0]
        if {$path ne ""} {
          set sink [get_full_name [get_property $path endpoint]]
        }
      }
      if {$path eq ""} {
        dict set ends $sink "untimed"
      } else {
        set launch [get_name [get_property $path startpoint_clock]]
        set capture [get_name [get_property $path endpoint_clock]]
        set start [get_full_name [get_property $path startpoint]]
        if {[string match u_lane* $sink]} {
          set kind "lane pin"
        } elseif {[string match */SI $sink]} {
          set kind "scan input"
        } elseif {[llength [get_pins -quiet $sink]] && [get_property [get_cells -of_objects [get_pins $sink]] ref_name] eq "fakeregfile_128x64"} {
          set kind "SRAM pin"
        } elseif {[string match */D $sink]} {
          set kind "register D"
        } else {
          set kind "other"
        }
        if {[string match u_lane* $start]} {
          set kind "$kind, from a lane pin"
        } elseif {[llength [get_ports -quiet $start]]} {
          set kind "$kind, from a port"
        }
        dict set ends $sink [format "%-10s -> %-10s %s" $launch $capture $kind]
      }
    }
    dict lappend groups [dict get $ends $sink] [$buffer getName]
  }
  set rows {}
  dict for {key names} $groups {
    set endpoints 0
    dict for {sink group} $ends {
      if {$group eq $key} {
        incr endpoints
      }
    }
    lappend rows [list [llength $names] $endpoints $key]
  }
  puts "hold buffers at $corner: [llength $buffers]"
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "  %5d buffers %5d endpoints  %s" {*}$row]
  }
}
