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
