set level {}
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set database build/$level/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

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

# a check that stops on a Tcl error fails with the message
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 "$name: $message"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# targets by level
switch $level {
  ilkn_lane {
    set utilization 0.52
    set top_layer M6
    set pin_sides {
      north {st_* lane_* cfg_* sts_* core_clk scan_*}
      south {pma_data*}
    }
  }
  ilkn_tx {
    set utilization 0.54
    set top_layer M7
    set pin_sides {
      north {cl_* rst_n scan_*}
      east {s_axil_* pass_out*}
      west {pass_in* pass_clk pass_rst_n}
      south {pma_* core_clk}
    }
  }
  default {
    report 0 "no targets for a level named '$level'"
    finish
  }
}
set utilization_tolerance 0.04
set halo 1.08
set channel_limit 12.0
set south_gap_limit 2.16

if {![file exists $database]} {
  report 0 "$database does not exist"
  finish
}
if {[catch {read_db $database} message]} {
  report 0 "$database: $message"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
# logic cells and macros over the core, without taps and fill
check utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set measured [expr {$area / $core_area}]
  report [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
    [format "utilization %.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" \
      [expr {100 * $measured}] $area $core_area [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

# pin sides
proc pin_edge {port} {
  set die [[ord::get_db_block] getDieArea]
  set pins [$port getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

check "pin sides" {
  set count 0
  set misplaced {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set wanted {}
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    set edge [pin_edge $port]
    if {$wanted ne $edge} {
      lappend misplaced "$name on $edge, wanted [expr {$wanted eq {} ? {no rule} : $wanted}]"
    }
    incr count
  }
  report [expr {![llength $misplaced]}] "pin sides of $count ports[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
}

# macros of the top
if {$level eq "ilkn_tx"} {
  set lanes {}
  set srams {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      ilkn_lane {lappend lanes $inst}
      fakeregfile_128x64 {lappend srams $inst}
    }
  }

  check "core clock between lanes 1 and 2" {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    set port [$block findBTerm core_clk]
    set box [[lindex [$port getBPins] 0] getBBox]
    set west [[[lindex $sorted 1] getBBox] xMax]
    set east [[[lindex $sorted 2] getBBox] xMin]
    report [expr {[pin_edge $port] eq "south" && [$box xMin] >= $west && [$box xMax] <= $east}] \
      [format "core_clk at x %.3f um, channel between lanes 1 and 2 from %.3f to %.3f um" \
        [microns [$box xMin]] [microns $west] [microns $east]]
  }

  # keep-outs
  check "macro halos" {
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
      lappend boxes [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set intruders {}
    foreach inst $cells {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      foreach keep_out $boxes {
        lassign $keep_out name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend intruders "[$inst getName] near $name"
        }
      }
    }
    report [expr {![llength $intruders]}] \
      "no cell within $halo um of [llength $macros] macros[expr {[llength $intruders] ? ": [llength $intruders] cells, [lrange $intruders 0 4]" : ""}]"
  }

  # SRAM orientation and pin facing
  # the signal pins of the SRAM lie on one vertical edge, and each SRAM must face the other SRAM of its pair
  check "SRAM orientation" {
    set turned {}
    foreach sram $srams {
      if {[$sram getOrient] ni {R0 MY MX R180}} {
        lappend turned "[$sram getName] [$sram getOrient]"
      }
    }
    report [expr {[llength $srams] == 12 && ![llength $turned]}] \
      "[llength $srams] SRAMs of 12 in R0, MY, MX or R180[expr {[llength $turned] ? ": $turned" : ""}]"
  }

  check "SRAM pins facing the pair channel" {
    set facing {}
    foreach sram $srams {
      set box [$sram getBBox]
      set sum 0.0
      set count 0
      foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set pin [$iterm getBBox]
          set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
          incr count
        }
      }
      set side [expr {2 * $sum / $count < [$box xMin] + [$box xMax] ? "west" : "east"}]
      lappend facing [list $sram [$box yMin] [$box xMin] $side]
    }
    set unpaired {}
    set rows [lsort -integer -unique [lmap entry $facing {lindex $entry 1}]]
    foreach row $rows {
      set members [lsort -integer -index 2 [lsearch -all -inline -index 1 -integer $facing $row]]
      for {set i 0} {$i < [llength $members]} {incr i} {
        set west [lindex $members $i]
        set east [lindex $members [expr {$i + 1}]]
        if {[lindex $west 3] eq "east" && $east ne {} && [lindex $east 3] eq "west"} {
          incr i
        } else {
          lappend unpaired "[[lindex $west 0] getName] faces [lindex $west 3]"
        }
      }
    }
    report [expr {[llength $srams] > 0 && ![llength $unpaired]}] \
      "[llength $srams] SRAMs in facing pairs[expr {[llength $unpaired] ? ": $unpaired" : ""}]"
  }

  # lane row
  check "lane row" {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    set problems {}
    foreach lane $sorted {
      if {[$lane getOrient] ne "R0"} {
        lappend problems "[$lane getName] [$lane getOrient]"
      }
      set gap [microns [expr {[[$lane getBBox] yMin] - [$core yMin]}]]
      if {$gap < 0 || $gap > $south_gap_limit || [[$lane getBBox] yMin] != [[[lindex $sorted 0] getBBox] yMin]} {
        lappend problems "[$lane getName] [format %.3f $gap] um above the core's south edge"
      }
    }
    set widths {}
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [microns [expr {[[[lindex $sorted $i] getBBox] xMin] - [[[lindex $sorted [expr {$i - 1}]] getBBox] xMax]}]]
      lappend widths [format %.3f $width]
      if {$width > $channel_limit} {
        lappend problems "channel $i is $width um"
      }
    }
    report [expr {[llength $lanes] == 4 && ![llength $problems]}] \
      "[llength $lanes] lanes of 4 in R0 in a row within $south_gap_limit um of the south edge, channels $widths um, limit $channel_limit um[expr {[llength $problems] ? ": $problems" : ""}]"
  }
}

# scan chains
# a chain link may pass through buffers and inverters, and at the top a lane chain passes through its lane
proc flop_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    return scan
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    return plain
  }
  return none
}

proc next_link {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[flop_kind $inst] eq "scan" && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq "ilkn_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list lane [$inst findITerm "scan_out\[$bit\]"]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

check "scan chains" {
  # ASAP7 has no scan flop with an asynchronous set or clear, so the specification keeps those off the chains
  set plain {}
  set asynchronous 0
  set scan_flops 0
  foreach inst $cells {
    switch [flop_kind $inst] {
      scan {incr scan_flops}
      plain {
        set master [$inst getMaster]
        if {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"} {
          incr asynchronous
        } else {
          dict incr plain [$master getName]
        }
      }
    }
  }
  set plain_count [tcl::mathop::+ 0 {*}[dict values $plain]]
  report [expr {$scan_flops > 0 && $plain_count == 0}] \
    "every flop without an asynchronous set or clear a scan flop: $scan_flops scan, $plain_count other[expr {$plain_count ? " ($plain)" : ""}], $asynchronous with an asynchronous set or clear"

  set names [lsort -dictionary [lmap port [$block getBTerms] {
    if {[string match scan_in* [$port getName]]} {$port getName} else {continue}
  }]]
  set ports [lmap name $names {$block findBTerm $name}]
  set chains {}
  set on_chain 0
  foreach port $ports {
    set name [$port getName]
    regexp {\[(\d+)\]} $name -> index
    set net [$port getNet]
    set length 0
    set end {}
    set trouble {}
    while {$trouble eq {} && $end eq {}} {
      set links [next_link $net]
      if {[llength $links] != 1} {
        set trouble "[llength $links] links after $length flops"
        break
      }
      lassign [lindex $links 0] kind object
      switch $kind {
        port {
          set end [$object getName]
        }
        flop {
          incr length
          set net [[$object getFirstOutput] getNet]
        }
        lane {
          set net [$object getNet]
        }
      }
      if {$length > 100000} {
        set trouble "a loop"
      }
    }
    if {$trouble eq {} && $end ne "scan_out\[$index\]"} {
      set trouble "ends at $end"
    }
    if {$length == 0 && $trouble ne {}} {
      lappend chains [list $index unstitched]
    } else {
      lappend chains [list $index [expr {$trouble eq {} ? "ok" : $trouble}] $length]
      incr on_chain $length
    }
  }

  set stitched [lsearch -all -inline -index 1 -not $chains unstitched]
  if {$on_chain == 0} {
    puts "note  no flop on a chain yet"
  } else {
    set broken [lsearch -all -inline -index 1 -not $chains ok]
    set lengths [lmap chain $stitched {lindex $chain 2}]
    report [expr {[llength $ports] > 0 && ![llength $broken]}] \
      "[llength $ports] chains from scan_in to scan_out, flops per chain $lengths[expr {[llength $broken] ? ": $broken" : ""}]"
    report [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
  }
}

# routing layers
check "routing layers" {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set highest [$block getMaxRoutingLayer]
  report [expr {$highest > 0 && $highest <= $limit}] \
    "flow routing layers up to level $highest, limit $top_layer (level $limit)"

  set high_pins {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high_pins "[$port getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  report [expr {![llength $high_pins]}] "every signal pin at or below $top_layer[expr {[llength $high_pins] ? ": [lrange $high_pins 0 9]" : ""}]"

  set decoder [odb::dbWireDecoder]
  set routed 0
  set high_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set net_level 0
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set net_level [expr {max($net_level, [[$decoder getLayer] getRoutingLevel])}]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set net_level [expr {max($net_level, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set net_level [expr {max($net_level, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
      }
    }
    if {$net_level > $limit} {
      lappend high_nets [$net getName]
    }
  }
  if {$routed > 0} {
    report [expr {![llength $high_nets]}] \
      "$routed routed nets at or below $top_layer[expr {[llength $high_nets] ? ": [llength $high_nets] above, [lrange $high_nets 0 4]" : ""}]"
  } elseif {[info exists ::env(ROUTED)]} {
    report 0 "no routed wires in $database"
  } else {
    puts "note  not routed, so wires are not checked"
  }
}

finish
